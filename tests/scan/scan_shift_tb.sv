`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int HEADER = 64;
  localparam real HALF_PERIOD_NS = 20.0;

  int max_length = 4096;
  int tail = 64;
  int scan_flops = 0;
  int seed = 1;

  // CLOCKS
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;

  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) clk_cfg = ~clk_cfg;

  // DUT
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  slice_conceal dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tok_valid     (1'b0),
    .tok_ready     (),
    .tok_data      (48'd0),
    .mf_valid      (1'b0),
    .mf_ready      (),
    .mf_data       (48'd0),
    .rel_valid     (),
    .rel_ready     (1'b0),
    .rel_data      (),
    .rel_start     (1'b0),
    .rel_start_tag (4'd0),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (16'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .fs_arvalid    (),
    .fs_arready    (1'b0),
    .fs_araddr     (),
    .fs_arlen      (),
    .fs_arsize     (),
    .fs_arburst    (),
    .fs_arcache    (),
    .fs_arprot     (),
    .fs_rvalid     (1'b0),
    .fs_rready     (),
    .fs_rdata      (128'd0),
    .fs_rresp      (2'd0),
    .fs_rlast      (1'b0),
    .fs_awvalid    (),
    .fs_awready    (1'b0),
    .fs_awaddr     (),
    .fs_awlen      (),
    .fs_awsize     (),
    .fs_awburst    (),
    .fs_awcache    (),
    .fs_awprot     (),
    .fs_wvalid     (),
    .fs_wready     (1'b0),
    .fs_wdata      (),
    .fs_wstrb      (),
    .fs_wlast      (),
    .fs_bvalid     (1'b0),
    .fs_bready     (),
    .fs_bresp      (2'd0)
  );

  // CHAIN STATE
  bit          pattern [CHAINS][$];
  logic [HEADER-1:0] window [CHAINS];
  logic [HEADER-1:0] header [CHAINS];
  int          length [CHAINS];
  int          compared [CHAINS];
  int          errors = 0;

  function automatic logic [HEADER-1:0] header_of(int chain);
    logic [HEADER-1:0] bits;
    for (int i = 0; i < HEADER; i++) bits[HEADER-1-i] = pattern[chain][i];
    return bits;
  endfunction

  // SHIFT
  // A chain's length is the shift count at which the first HEADER bits put in
  // come out again. Whatever the chain held at the start can't match them.
  initial begin
    int shifts;
    int last_lock;
    int total;
    bit all_locked;
    logic out_bit;

    void'($value$plusargs("scan_flops=%d", scan_flops));
    if (scan_flops != 0) max_length = scan_flops;
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("tail=%d", tail));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      compared[chain] = 0;
      window[chain] = 'x;
      for (int i = 0; i <= max_length + HEADER + tail; i++) pattern[chain].push_back(1'($urandom));
      header[chain] = header_of(chain);
    end

    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    last_lock = 0;

    for (int step = 1; step <= max_length + HEADER + tail; step++) begin
      @(negedge clk);
      shifts = step;
      all_locked = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bit = scan_out[chain];
        window[chain] = {window[chain][HEADER-2:0], out_bit};

        if (length[chain] == 0) begin
          if (step >= HEADER && window[chain] === header[chain]) begin
            length[chain] = step - HEADER + 1;
            compared[chain] = HEADER;
            last_lock = step;
          end
        end else begin
          if (out_bit !== pattern[chain][step - length[chain]]) begin
            errors++;
            if (errors <= 20)
              $display("ERROR chain %0d: shift %0d gave %b at scan_out, %b went in %0d shifts before",
                       chain, step, out_bit, pattern[chain][step - length[chain]], length[chain]);
          end
          compared[chain]++;
        end
        if (length[chain] == 0) all_locked = 1'b0;
        scan_in[chain] = pattern[chain][step];
      end
      if (all_locked && step - last_lock >= tail) break;
    end

    // VERDICT
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        errors++;
        $display("ERROR chain %0d: no length found within %0d shifts (last %0d bits at scan_out: %b)",
                 chain, max_length, HEADER, window[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end
      total += length[chain];
    end
    $display("%0d flops in %0d chains, %0d shifts", total, CHAINS, shifts);
    if (scan_flops != 0 && total != scan_flops) begin
      errors++;
      $display("ERROR chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
    end

    if (errors != 0) $fatal(1, "scan shift FAILED with %0d errors", errors);
    $display("scan shift PASSED: every bit compared after its chain's length");
    $finish;
  end

endmodule
