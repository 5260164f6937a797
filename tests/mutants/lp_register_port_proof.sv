// Low-power register port against its mutated copy under the handshake rules of the interface note.
module lp_register_port_proof (
  input         clk,
  input         clk_cfg,
  input         rst_n,
  input         rst_cfg_n,
  input         scan_en,
  input         cfg_req,
  input         cfg_write,
  input  [15:0] cfg_addr,
  input  [31:0] cfg_wdata,
  input  [31:0] reg_read_data
);

  // ORIGINAL AND MUTANT
  wire        ack_original,     ack_mutant;
  wire [31:0] rdata_original,   rdata_mutant;
  wire        access_original,  access_mutant;
  wire        write_original,   write_mutant;
  wire [15:0] address_original, address_mutant;
  wire [31:0] wdata_original,   wdata_mutant;

  register_port original (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (ack_original),
    .cfg_rdata      (rdata_original),
    .reg_access     (access_original),
    .reg_write      (write_original),
    .reg_address    (address_original),
    .reg_write_data (wdata_original),
    .reg_read_data  (reg_read_data)
  );

  register_port_mutant mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (ack_mutant),
    .cfg_rdata      (rdata_mutant),
    .reg_access     (access_mutant),
    .reg_write      (write_mutant),
    .reg_address    (address_mutant),
    .reg_write_data (wdata_mutant),
    .reg_read_data  (reg_read_data)
  );

  // CLOCKS
  // Each step of the proof may move either clock, so the two run at any phase.
  reg       clk_before = 1'b0;
  reg       cfg_before = 1'b0;
  reg [1:0] clk_rises  = 2'd2;          // since the last clk_cfg rise, counted up to 2

  wire       clk_rise  = clk && !clk_before;
  wire       cfg_rise  = clk_cfg && !cfg_before;
  wire [1:0] rises_now = (clk_rises == 2'd2 || !clk_rise) ? clk_rises : clk_rises + 2'd1;

  always @($global_clock) begin
    clk_before <= clk;
    cfg_before <= clk_cfg;
    clk_rises  <= cfg_rise ? 2'd0 : rises_now;
  end

  // A 20 ns period of clk_cfg always holds two or three rises of clk at 8.333 ns.
  // Only the lower bound is assumed.
  always @* if (cfg_rise) assume (rises_now == 2'd2);

  // RESETS
  // Both domains start in reset; after that each reset may rise and fall at any step.
  always @* if ($initstate) assume (!rst_n && !rst_cfg_n);

  // PROCESSOR
  reg        request_before = 1'b0;
  reg        ack_before     = 1'b0;
  reg [48:0] fields_before  = 49'd0;

  wire [48:0] fields = {cfg_write, cfg_addr, cfg_wdata};

  always @($global_clock) begin
    request_before <= cfg_req;
    ack_before     <= ack_original;
    fields_before  <= fields;
  end

  // The request and its inputs are held until cfg_ack rises. rst_cfg_n may cut
  // an access, and the processor may then drop or change its request.
  always @* if (!$initstate && rst_cfg_n && request_before && !ack_before)
    assume (cfg_req && fields == fields_before);

  // A new request rises only after cfg_ack has fallen.
  always @* if (!$initstate && cfg_req && !request_before) assume (!ack_before);

  // PORTS
  always @* if (!$initstate) begin
    ack_equal:     assert (ack_mutant == ack_original);
    rdata_equal:   assert (rdata_mutant == rdata_original);
    access_equal:  assert (access_mutant == access_original);
    write_equal:   assert (write_mutant == write_original);
    address_equal: assert (address_mutant == address_original);
    wdata_equal:   assert (wdata_mutant == wdata_original);
  end

endmodule
