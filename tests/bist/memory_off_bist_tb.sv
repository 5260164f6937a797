`timescale 1ns/1ps

module memory_off_bist_tb;

  localparam int MACROS = 12;
  localparam int PINS = 5;
  localparam real HALF_PERIOD_NS = 20.0;
  localparam string NAMES [MACROS] = '{"store.u_bank0", "store.u_bank1", "store.u_bank2", "store.u_bank3",
                                       "store.u_bank4", "store.u_bank5", "store.u_bank6", "store.u_bank7",
                                       "map.u_map0", "map.u_map1", "map.u_map2", "map.u_map3"};
  localparam string PIN_NAMES [PINS] = '{"A_MEN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"};

  int reset_cycles = 4;
  int windows = 4;
  int shifts = 1200;
  int max_capture = 3;
  int seed = 1;

  // CLOCKS
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;

  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) clk_cfg = ~clk_cfg;

  // DUT
  logic         rst_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;
  logic         tok_valid = 1'b0;
  logic [47:0]  tok_data = '0;
  logic         mf_valid = 1'b0;
  logic [47:0]  mf_data = '0;
  logic         rel_ready = 1'b0;
  logic         rel_start = 1'b0;
  logic [3:0]   rel_start_tag = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         fs_arready = 1'b0;
  logic         fs_rvalid = 1'b0;
  logic [127:0] fs_rdata = '0;
  logic [1:0]   fs_rresp = '0;
  logic         fs_rlast = 1'b0;
  logic         fs_awready = 1'b0;
  logic         fs_wready = 1'b0;
  logic         fs_bvalid = 1'b0;
  logic [1:0]   fs_bresp = '0;

  slice_conceal dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tok_valid     (tok_valid),
    .tok_ready     (),
    .tok_data      (tok_data),
    .mf_valid      (mf_valid),
    .mf_ready      (),
    .mf_data       (mf_data),
    .rel_valid     (),
    .rel_ready     (rel_ready),
    .rel_data      (),
    .rel_start     (rel_start),
    .rel_start_tag (rel_start_tag),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (),
    .cfg_rdata     (),
    .fs_arvalid    (),
    .fs_arready    (fs_arready),
    .fs_araddr     (),
    .fs_arlen      (),
    .fs_arsize     (),
    .fs_arburst    (),
    .fs_arcache    (),
    .fs_arprot     (),
    .fs_rvalid     (fs_rvalid),
    .fs_rready     (),
    .fs_rdata      (fs_rdata),
    .fs_rresp      (fs_rresp),
    .fs_rlast      (fs_rlast),
    .fs_awvalid    (),
    .fs_awready    (fs_awready),
    .fs_awaddr     (),
    .fs_awlen      (),
    .fs_awsize     (),
    .fs_awburst    (),
    .fs_awcache    (),
    .fs_awprot     (),
    .fs_wvalid     (),
    .fs_wready     (fs_wready),
    .fs_wdata      (),
    .fs_wstrb      (),
    .fs_wlast      (),
    .fs_bvalid     (fs_bvalid),
    .fs_bready     (),
    .fs_bresp      (fs_bresp)
  );

  // MACRO PINS
  // The final netlist keeps the wrappers' hierarchy in escaped names. Bit m
  // of each vector is macro m as the interface note numbers them.
`define MACRO_PINS(pin) { \
    dut.\map.u_map3.u_macro .pin, dut.\map.u_map2.u_macro .pin, \
    dut.\map.u_map1.u_macro .pin, dut.\map.u_map0.u_macro .pin, \
    dut.\store.u_bank7.u_macro .pin, dut.\store.u_bank6.u_macro .pin, \
    dut.\store.u_bank5.u_macro .pin, dut.\store.u_bank4.u_macro .pin, \
    dut.\store.u_bank3.u_macro .pin, dut.\store.u_bank2.u_macro .pin, \
    dut.\store.u_bank1.u_macro .pin, dut.\store.u_bank0.u_macro .pin }

  wire [MACROS-1:0] pin_state [PINS];

  assign pin_state[0] = `MACRO_PINS(A_MEN);
  assign pin_state[1] = `MACRO_PINS(A_BIST_EN);
  assign pin_state[2] = `MACRO_PINS(A_BIST_MEN);
  assign pin_state[3] = `MACRO_PINS(A_BIST_WEN);
  assign pin_state[4] = `MACRO_PINS(A_BIST_REN);

`undef MACRO_PINS

  // STIMULUS
  task automatic drive_cycle(logic shift);
    @(negedge clk);
    scan_en = shift;
    scan_in = 9'($urandom);
    tok_valid = 1'($urandom);
    tok_data = {$urandom, $urandom};
    mf_valid = 1'($urandom);
    mf_data = {$urandom, $urandom};
    rel_ready = 1'($urandom);
    rel_start = 1'($urandom);
    rel_start_tag = 4'($urandom);
    cfg_req = 1'($urandom);
    cfg_write = 1'($urandom);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
    fs_arready = 1'($urandom);
    fs_rvalid = 1'($urandom);
    fs_rdata = {$urandom, $urandom, $urandom, $urandom};
    fs_rresp = 2'($urandom);
    fs_rlast = 1'($urandom);
    fs_awready = 1'($urandom);
    fs_wready = 1'($urandom);
    fs_bvalid = 1'($urandom);
    fs_bresp = 2'($urandom);
  endtask

  // CHECKS
  // Every enable is read 1 ns before each rising edge of clk, where the
  // macros take them. Inputs change on the falling edge. An unknown enable
  // counts as on.
  bit counting = 1'b0;
  int shift_cycles = 0;
  int capture_cycles = 0;
  int shift_enabled = 0;
  int capture_enabled = 0;
  int pin_shift [PINS][MACROS];
  int pin_capture [PINS][MACROS];
  int pin_unknown [PINS][MACROS];

  always @(negedge clk) begin
    bit any_on;
    #(HALF_PERIOD_NS - 1.0);
    if (counting) begin
      if (scan_en) shift_cycles++;
      else capture_cycles++;
      any_on = 1'b0;
      for (int p = 0; p < PINS; p++) begin
        for (int m = 0; m < MACROS; m++) begin
          if (pin_state[p][m] !== 1'b0) begin
            any_on = 1'b1;
            if (scan_en) pin_shift[p][m]++;
            else pin_capture[p][m]++;
            if ($isunknown(pin_state[p][m])) pin_unknown[p][m]++;
          end
        end
      end
      if (any_on) begin
        if (scan_en) shift_enabled++;
        else capture_enabled++;
      end
    end
  end

  // SEQUENCE
  // The stimulus is memory_off_tb's, draw for draw, so that both benches
  // give the same shift activity. Both resets act straight from the pins
  // while test_mode is high, and are released as the first shift starts.
  initial begin
    int capture;
    int quiet;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("shifts=%d", shifts));
    void'($value$plusargs("max_capture=%d", max_capture));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int p = 0; p < PINS; p++) begin
      for (int m = 0; m < MACROS; m++) begin
        pin_shift[p][m] = 0;
        pin_capture[p][m] = 0;
        pin_unknown[p][m] = 0;
      end
    end

    repeat (reset_cycles) drive_cycle(1'b0);

    for (int window = 0; window < windows; window++) begin
      for (int i = 0; i < shifts; i++) begin
        drive_cycle(1'b1);
        if (!counting) begin
          rst_n = 1'b1;
          rst_cfg_n = 1'b1;
          counting = 1'b1;
        end
      end
      capture = 1 + $urandom_range(max_capture - 1);
      for (int i = 0; i < capture; i++) begin
        drive_cycle(1'b0);
        if (window == 0 && i == 0) $display("chains loaded at %0d ps", $time * 1000);
      end
    end
    #(HALF_PERIOD_NS);
    counting = 1'b0;

    // VERDICT
    quiet = 0;
    for (int p = 0; p < PINS; p++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (pin_shift[p][m] == 0 && pin_capture[p][m] == 0) quiet++;
        else $display("%s %s: on in %0d shift and %0d capture cycles, %0d of them unknown",
                      NAMES[m], PIN_NAMES[p], pin_shift[p][m], pin_capture[p][m], pin_unknown[p][m]);
      end
    end
    $display("%0d of %0d enable pins (A_MEN and the four A_BIST_* enables of %0d macros) low in every cycle",
             quiet, PINS * MACROS, MACROS);
    $display("%0d shift and %0d capture cycles in %0d windows, an enable on in %0d shift and %0d capture cycles",
             shift_cycles, capture_cycles, windows, shift_enabled, capture_enabled);
    $display("run ends at %0d ps", $time * 1000);
    if (shift_enabled != 0 || capture_enabled != 0)
      $fatal(1, "memory off check FAILED: an enable was on in %0d shift and %0d capture cycles",
             shift_enabled, capture_enabled);
    $display("memory off check PASSED: every macro and self-test enable held low in test mode");
    $finish;
  end

endmodule
