`timescale 1ns/1ps

module reset_bist_tb;

  localparam real CLK_PERIOD_NS = 8.333;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real SAMPLE_NS = 0.25;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int MACROS = 12;
  localparam int PINS = 4;
  localparam logic [31:0] BLOCK_ID = 32'h534C_0001;
  localparam string NAMES [MACROS] = '{"store.u_bank0", "store.u_bank1", "store.u_bank2", "store.u_bank3",
                                       "store.u_bank4", "store.u_bank5", "store.u_bank6", "store.u_bank7",
                                       "map.u_map0", "map.u_map1", "map.u_map2", "map.u_map3"};
  localparam string PIN_NAMES [PINS] = '{"A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"};

  // REGISTERS
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] BIST_CONTROL = 16'h00C0;
  localparam logic [15:0] BIST_STATUS = 16'h00C4;
  localparam logic [15:0] BIST_FIRST_FAIL = 16'h00C8;

  localparam logic [31:0] BIST_CONTROL_RESET = 32'h0000_FFF0;

  // Access cycles of the test, and the most that it may take beyond them
  // from the start's acknowledge to DONE
  localparam int ACCESS_CYCLES = 12288;
  localparam int EXTRA_CYCLES = 64;

  // The metal-only revision's marker is given with +marker=B2.
  logic [7:0] marker = 8'hB1;
  logic [31:0] status_reset = 32'hB100_0000;

  // The test runs on every macro with macros 0 and 11 inverted, so that the
  // record and both settings differ from their reset values when rst_n comes.
  localparam logic [11:0] SELECT = 12'hFFF;
  localparam logic [11:0] INVERT = 12'h801;
  localparam logic [31:0] FIRST_FAIL = 32'h8001_0000;

  int reset_after = 6000;                  // clk cycles from the start's acknowledge
  real reset_offset_ns = 2.0;              // after the rising edge of clk
  int reset_cycles = 8;
  int cfg_reset_after = 3000;              // clk cycles from the start's acknowledge to rst_cfg_n
  int cfg_reset_edges = 4;                 // clk_cfg edges that rst_cfg_n is held low

  // CLOCKS
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  longint cycle = 0;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT PORTS
  // Both resets are low from time zero.
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  logic tok_valid = 1'b0;
  logic tok_ready;
  logic [47:0] tok_data = '0;

  logic mf_valid = 1'b0;
  logic mf_ready;
  logic [47:0] mf_data = '0;

  logic rel_valid;
  logic rel_ready = 1'b0;
  logic [31:0] rel_data;
  logic rel_start = 1'b0;
  logic [3:0] rel_start_tag = '0;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic fs_arvalid;
  logic fs_arready = 1'b0;
  logic [31:0] fs_araddr;
  logic [7:0] fs_arlen;
  logic [2:0] fs_arsize;
  logic [1:0] fs_arburst;
  logic [3:0] fs_arcache;
  logic [2:0] fs_arprot;
  logic fs_rvalid = 1'b0;
  logic fs_rready;
  logic [127:0] fs_rdata = '0;
  logic [1:0] fs_rresp = '0;
  logic fs_rlast = 1'b0;
  logic fs_awvalid;
  logic fs_awready = 1'b0;
  logic [31:0] fs_awaddr;
  logic [7:0] fs_awlen;
  logic [2:0] fs_awsize;
  logic [1:0] fs_awburst;
  logic [3:0] fs_awcache;
  logic [2:0] fs_awprot;
  logic fs_wvalid;
  logic fs_wready = 1'b0;
  logic [127:0] fs_wdata;
  logic [15:0] fs_wstrb;
  logic fs_wlast;
  logic fs_bvalid = 1'b0;
  logic fs_bready;
  logic [1:0] fs_bresp = '0;

  slice_conceal dut (.*);

  // SELF-TEST PINS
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

  assign pin_state[0] = `MACRO_PINS(A_BIST_EN);
  assign pin_state[1] = `MACRO_PINS(A_BIST_MEN);
  assign pin_state[2] = `MACRO_PINS(A_BIST_WEN);
  assign pin_state[3] = `MACRO_PINS(A_BIST_REN);

`undef MACRO_PINS

  // RESULTS
  int failures = 0;
  int reported = 0;
  bit pin_reported [string];

  function automatic void fail(string message);
    failures++;
    if (++reported <= 40) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // PINS HELD LOW
  // While a phase holds the pins low, every self-test enable of every macro
  // is sampled every SAMPLE_NS and must read 0. Each pin is reported once a
  // phase, the rest are counted.
  bit hold_low = 1'b0;
  string phase = "";
  longint samples = 0;

  function automatic void check_low();
    samples++;
    for (int p = 0; p < PINS; p++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (pin_state[p][m] !== 1'b0) begin
          string key = $sformatf("%s %s %s", phase, NAMES[m], PIN_NAMES[p]);
          if (pin_reported.exists(key)) failures++;
          else begin
            pin_reported[key] = 1'b1;
            fail($sformatf("%s: %s %s is %b at %0.3f ns", phase, NAMES[m], PIN_NAMES[p], pin_state[p][m], $realtime));
          end
        end
      end
    end
  endfunction

  // PINS OF A RUNNING TEST
  // While rst_cfg_n cuts into a test, every macro's A_BIST_EN must stay 1,
  // and cfg_ack must be low while the reset is asserted.
  bit hold_running = 1'b0;

  longint running_samples = 0;

  function automatic void check_running();
    running_samples++;
    if (pin_state[0] !== {MACROS{1'b1}} && !pin_reported.exists({phase, " A_BIST_EN"})) begin
      pin_reported[{phase, " A_BIST_EN"}] = 1'b1;
      fail($sformatf("%s: A_BIST_EN reads %b at %0.3f ns, expected every macro in the test", phase, pin_state[0], $realtime));
    end
    if (rst_cfg_n === 1'b0 && cfg_ack !== 1'b0 && !pin_reported.exists({phase, " cfg_ack"})) begin
      pin_reported[{phase, " cfg_ack"}] = 1'b1;
      fail($sformatf("%s: cfg_ack is %b at %0.3f ns while rst_cfg_n is asserted", phase, cfg_ack, $realtime));
    end
  endfunction

  initial forever begin
    #(SAMPLE_NS);
    if (hold_low) check_low();
    if (hold_running) check_running();
  end

  // REGISTER PORT
  // Each access holds its inputs from cfg_req's rise until cfg_ack rises,
  // and the next starts only after cfg_ack has fallen.
  longint ack_rise_cycle = 0;
  longint ack_cycle = 0;
  longint request_cycle = 0;

  always @(posedge cfg_ack) ack_rise_cycle = cycle;

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    request_cycle = cycle;
    while (cfg_ack !== 1'b1) begin
      @(negedge clk_cfg);
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("no cfg_ack for the access to %h", address));
        finish_run();
      end
    end
    read_data = cfg_rdata;
    ack_cycle = ack_rise_cycle;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("cfg_ack stays high after the access to %h", address));
        finish_run();
      end
    end
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_check(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // A read whose request rises in the same step as the reset's release, so
  // that it stands when the reset ends and is the first access after it.
  task automatic read_at_release(bit core, logic [15:0] address, logic [31:0] expected, string name);
    int edges = 0;
    cfg_write = 1'b0;
    cfg_addr = address;
    cfg_wdata = '0;
    cfg_req = 1'b1;
    request_cycle = cycle;
    if (core) rst_n = 1'b1;
    else rst_cfg_n = 1'b1;
    while (cfg_ack !== 1'b1) begin
      @(posedge clk_cfg);
      if (++edges > HANDSHAKE_LIMIT) begin
        fail($sformatf("no cfg_ack for %s", name));
        finish_run();
      end
    end
    if (cfg_rdata !== expected) fail($sformatf("%s reads %h, expected %h", name, cfg_rdata, expected));
    $display("%s: %h, acknowledged %0d clk_cfg edges after the release", name, cfg_rdata, edges);
    ack_cycle = ack_rise_cycle;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    edges = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      if (++edges > HANDSHAKE_LIMIT) begin
        fail($sformatf("cfg_ack stays high after %s", name));
        finish_run();
      end
    end
  endtask

  task automatic reset_values(string when);
    register_check(BIST_STATUS, status_reset, {"BIST_STATUS ", when});
    register_check(BIST_CONTROL, BIST_CONTROL_RESET, {"BIST_CONTROL ", when});
    register_check(BIST_FIRST_FAIL, 32'h0, {"BIST_FIRST_FAIL ", when});
  endtask

  // SEQUENCE
  logic [31:0] status_word;
  longint start_ack;
  longint reset_cycle;
  longint last_busy_request;

  initial begin
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("reset_offset_ns=%f", reset_offset_ns));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("cfg_reset_after=%d", cfg_reset_after));
    void'($value$plusargs("cfg_reset_edges=%d", cfg_reset_edges));
    void'($value$plusargs("marker=%h", marker));
    status_reset = {marker, 24'h0};

    // Power-up: both resets low from time zero, every flop unknown
    phase = "power-up reset";
    hold_low = 1'b1;
    #0.001;
    check_low();
    repeat (8) @(negedge clk);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    phase = "after the power-up reset";
    register_check(ID, BLOCK_ID, "ID");
    reset_values("after the power-up reset");
    $display("power-up reset: %0d checks failed", failures);

    // Test started, then rst_cfg_n alone in its middle
    phase = "";
    hold_low = 1'b0;
    register_write(BIST_CONTROL, {4'd0, INVERT, SELECT, 4'd1});
    start_ack = ack_cycle;
    while (cycle < start_ack + cfg_reset_after) @(posedge clk);
    #(reset_offset_ns);
    $display("rst_cfg_n asserted %0d cycles after the start's acknowledge, %0.3f ns after a rising edge of clk, with A_BIST_EN %h",
             cycle - start_ack, reset_offset_ns, pin_state[0]);
    phase = "rst_cfg_n in the test";
    hold_running = 1'b1;
    check_running();
    rst_cfg_n = 1'b0;
    repeat (cfg_reset_edges) @(posedge clk_cfg);
    @(negedge clk_cfg);
    read_at_release(1'b0, BIST_STATUS, status_reset | {16'd0, INVERT, 4'b1001},
                    "rst_cfg_n in the test: BIST_STATUS in the first access after the reset");
    hold_running = 1'b0;
    register_check(BIST_FIRST_FAIL, FIRST_FAIL, "BIST_FIRST_FAIL after rst_cfg_n in the test");
    register_check(BIST_CONTROL, {4'd0, INVERT, SELECT, 4'd0}, "BIST_CONTROL after rst_cfg_n in the test");

    // The test must end on time with its record. A read that shows DONE must
    // be answered at least ACCESS_CYCLES after the start's acknowledge, and a
    // read asked for later than the run time allows must show it.
    last_busy_request = start_ack;
    forever begin
      register_access(1'b0, BIST_STATUS, '0, status_word);
      if (status_word[1] === 1'b1) break;
      last_busy_request = request_cycle;
      if (request_cycle - start_ack > ACCESS_CYCLES + EXTRA_CYCLES) begin
        fail($sformatf("rst_cfg_n in the test: DONE not seen %0d cycles after the start's acknowledge", request_cycle - start_ack));
        break;
      end
    end
    if (status_word[1] === 1'b1 && ack_cycle - start_ack < ACCESS_CYCLES)
      fail($sformatf("rst_cfg_n in the test: DONE seen %0d cycles after the start's acknowledge, fewer than %0d",
                     ack_cycle - start_ack, ACCESS_CYCLES));
    if (status_word !== (status_reset | {16'd0, INVERT, 4'b1010}))
      fail($sformatf("BIST_STATUS reads %h at DONE after rst_cfg_n in the test, expected %h",
                     status_word, status_reset | {16'd0, INVERT, 4'b1010}));
    register_check(BIST_FIRST_FAIL, FIRST_FAIL, "BIST_FIRST_FAIL at DONE after rst_cfg_n in the test");
    $display("rst_cfg_n in the test: DONE rose between %0d and %0d cycles after the start's acknowledge, BIST_STATUS %h, %0d samples with the test running, %0d checks failed so far",
             last_busy_request - start_ack, ack_cycle - start_ack, status_word, running_samples, failures);

    // rst_n ends the hold
    @(negedge clk);
    rst_n = 1'b0;
    phase = "rst_n after the test";
    hold_low = 1'b1;
    repeat (reset_cycles) @(negedge clk);
    @(negedge clk_cfg);
    phase = "after rst_n after the test";
    read_at_release(1'b1, BIST_STATUS, status_reset, "rst_n after the test: BIST_STATUS in the first access after the reset");
    reset_values("after rst_n after the test");

    // Test started, then rst_n alone in its middle
    phase = "";
    hold_low = 1'b0;
    register_write(BIST_CONTROL, {4'd0, INVERT, SELECT, 4'd1});
    start_ack = ack_cycle;
    while (cycle < start_ack + reset_after / 2) @(posedge clk);
    register_check(BIST_STATUS, status_reset | {16'd0, INVERT, 4'b1001}, "BIST_STATUS in the test");
    register_check(BIST_FIRST_FAIL, FIRST_FAIL, "BIST_FIRST_FAIL in the test");
    register_check(BIST_CONTROL, {4'd0, INVERT, SELECT, 4'd0}, "BIST_CONTROL in the test");
    while (cycle < start_ack + reset_after) @(posedge clk);
    #(reset_offset_ns);
    if (pin_state[0] !== {MACROS{1'b1}})
      fail($sformatf("A_BIST_EN reads %b just before the reset, expected every macro in the test", pin_state[0]));
    $display("rst_n asserted %0d cycles after the start's acknowledge, %0.3f ns after a rising edge of clk, with A_BIST_EN %h MEN %h WEN %h REN %h",
             cycle - start_ack, reset_offset_ns, pin_state[0], pin_state[1], pin_state[2], pin_state[3]);
    reset_cycle = cycle;
    rst_n = 1'b0;
    phase = "rst_n in the test";
    hold_low = 1'b1;
    #0.001;
    check_low();
    repeat (reset_cycles) @(negedge clk);
    @(negedge clk_cfg);
    phase = "after rst_n in the test";
    read_at_release(1'b1, BIST_STATUS, status_reset, "rst_n in the test: BIST_STATUS in the first access after the reset");
    reset_values("after rst_n in the test");
    repeat (400) @(negedge clk);
    register_check(BIST_STATUS, status_reset, "BIST_STATUS 400 cycles later");
    $display("rst_n in the test: %0d checks failed so far", failures);

    // The hold ends with the reset, so a new start is taken
    phase = "";
    hold_low = 1'b0;
    register_write(BIST_CONTROL, {4'd0, 12'h000, SELECT, 4'd1});
    register_check(BIST_STATUS, status_reset | 32'h9, "BIST_STATUS after a start that follows the reset");
    repeat (20) @(negedge clk);
    if (pin_state[0] !== {MACROS{1'b1}})
      fail($sformatf("A_BIST_EN reads %b 20 cycles after the new start, expected every macro", pin_state[0]));

    $display("%0d samples of %0d self-test enables while they were to be low", samples, PINS * MACROS);
    finish_run();
  end

endmodule
