`timescale 1ns/100fs

module reset_x_tb;

  localparam int CONTROLS = 8;
  localparam string NAMES [CONTROLS] = '{"tok_ready", "mf_ready", "rel_valid", "fs_arvalid",
                                          "fs_awvalid", "fs_wvalid", "fs_rready", "fs_bready"};

  int settle_cycles = 4;
  int reset_cycles = 8;
  int run_cycles = 48;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  always #4.1665 clk = ~clk;
  always #10.0 clk_cfg = ~clk_cfg;

  // DUT
  wire tok_ready;
  wire mf_ready;
  wire rel_valid;
  wire fs_arvalid;
  wire fs_awvalid;
  wire fs_wvalid;
  wire fs_rready;
  wire fs_bready;
  wire cfg_ack;

  slice_conceal dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (),
    .tok_valid     (1'b0),
    .tok_ready     (tok_ready),
    .tok_data      (48'd0),
    .mf_valid      (1'b0),
    .mf_ready      (mf_ready),
    .mf_data       (48'd0),
    .rel_valid     (rel_valid),
    .rel_ready     (1'b0),
    .rel_data      (),
    .rel_start     (1'b0),
    .rel_start_tag (4'd0),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (16'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (),
    .fs_arvalid    (fs_arvalid),
    .fs_arready    (1'b0),
    .fs_araddr     (),
    .fs_arlen      (),
    .fs_arsize     (),
    .fs_arburst    (),
    .fs_arcache    (),
    .fs_arprot     (),
    .fs_rvalid     (1'b0),
    .fs_rready     (fs_rready),
    .fs_rdata      (128'd0),
    .fs_rresp      (2'd0),
    .fs_rlast      (1'b0),
    .fs_awvalid    (fs_awvalid),
    .fs_awready    (1'b0),
    .fs_awaddr     (),
    .fs_awlen      (),
    .fs_awsize     (),
    .fs_awburst    (),
    .fs_awcache    (),
    .fs_awprot     (),
    .fs_wvalid     (fs_wvalid),
    .fs_wready     (1'b0),
    .fs_wdata      (),
    .fs_wstrb      (),
    .fs_wlast      (),
    .fs_bvalid     (1'b0),
    .fs_bready     (fs_bready),
    .fs_bresp      (2'd0)
  );

  wire [CONTROLS-1:0] controls = {fs_bready, fs_rready, fs_wvalid, fs_awvalid,
                                  fs_arvalid, rel_valid, mf_ready, tok_ready};

  // CHECKS
  // Checking starts 1 ns after both resets assert, before the next clock edge,
  // so a flop that the reset misses is still unknown when it is first seen.
  bit checking = 1'b0;
  int errors = 0;
  int clk_samples = 0;
  int cfg_samples = 0;

  task automatic report(string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic check_clk_side();
    clk_samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i]))
        report($sformatf("%s is %b", NAMES[i], controls[i]));
      else if (!rst_n && controls[i])
        report($sformatf("%s is high during rst_n", NAMES[i]));
    end
  endtask

  task automatic check_cfg_side();
    cfg_samples++;
    if ($isunknown(cfg_ack))
      report($sformatf("cfg_ack is %b", cfg_ack));
    else if (!rst_cfg_n && cfg_ack)
      report("cfg_ack is high during rst_cfg_n");
  endtask

  always @(negedge clk) if (checking) check_clk_side();
  always @(negedge clk_cfg) if (checking) check_cfg_side();

  // SEQUENCE
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));

    repeat (settle_cycles) @(posedge clk);
    $display("%0d of %0d control outputs unknown before reset",
             $countbits({controls, cfg_ack}, 1'bx, 1'bz), CONTROLS + 1);
    #1;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    #1;
    checking = 1'b1;
    check_clk_side();
    check_cfg_side();

    repeat (reset_cycles) @(posedge clk);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    repeat (run_cycles) @(posedge clk);
    @(negedge clk);
    #1;

    $display("%0d samples on clk and %0d on clk_cfg, up to %0d clk cycles after release",
             clk_samples, cfg_samples, run_cycles);
    if (errors != 0) $fatal(1, "reset X check FAILED with %0d errors", errors);
    $display("reset X check PASSED: no control output unknown after reset");
    $finish;
  end

endmodule
