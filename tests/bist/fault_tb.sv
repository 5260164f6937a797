`timescale 1ns/1ps

module fault_tb;

  localparam real CLK_PERIOD_NS = 8.333;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam logic [31:0] BLOCK_ID = 32'h534C_0001;

  // REGISTERS
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] BIST_CONTROL = 16'h00C0;
  localparam logic [15:0] BIST_STATUS = 16'h00C4;
  localparam logic [15:0] BIST_FIRST_FAIL = 16'h00C8;

  localparam logic [31:0] BIST_CONTROL_RESET = 32'h0000_FFF0;

  // The metal-only revision's marker is given with +marker=B2.
  logic [7:0] marker = 8'hB1;
  logic [31:0] status_reset = 32'hB100_0000;

  // Access cycles of the test, and the most that it may take beyond them
  // from the start's acknowledge to DONE
  localparam int ACCESS_CYCLES = 12288;
  localparam int EXTRA_CYCLES = 64;

  // CLOCKS
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  longint cycle = 0;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT PORTS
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

  // RESULTS
  int failures = 0;
  int reported = 0;

  function automatic void fail(string message);
    failures++;
    if (++reported <= 30) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // A check made at every poll reports its first failure alone, so that the
  // record's checks at DONE are still shown.
  bit poll_reported [string];

  function automatic void poll_fail(string check, string message);
    if (poll_reported.exists(check)) failures++;
    else begin
      poll_reported[check] = 1'b1;
      fail(message);
    end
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

  // REGISTER PORT
  // Each access holds its inputs from cfg_req's rise until cfg_ack rises,
  // and the next starts only after cfg_ack has fallen. The clk cycles of the
  // request's rise and of the acknowledge's rise are kept for the run time.
  longint ack_rise_cycle = 0;
  longint request_cycle = 0;
  longint ack_cycle = 0;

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

  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic register_check(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // EXPECTED RECORD
  // One line of the fault list per run: its name, SELECT, INVERT, FAIL and
  // BIST_FIRST_FAIL in hex, then fields that the bench does not read.
  string run_name = "clean";
  string faults_file = "tests/bist/faults.txt";
  logic [11:0] select;
  logic [11:0] invert;
  logic [11:0] expected_fail;
  logic [31:0] expected_first_fail;

  task automatic read_expectation();
    int file;
    string line;
    string name;
    logic [31:0] fields [4];
    bit found = 1'b0;
    file = $fopen(faults_file, "r");
    if (file == 0) begin
      fail($sformatf("can't open the fault list %s", faults_file));
      finish_run();
    end
    while (!found && $fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%s %h %h %h %h", name, fields[0], fields[1], fields[2], fields[3]) != 5) continue;
      if (name != run_name) continue;
      found = 1'b1;
      select = fields[0][11:0];
      invert = fields[1][11:0];
      expected_fail = fields[2][11:0];
      expected_first_fail = fields[3];
    end
    $fclose(file);
    if (!found) begin
      fail($sformatf("run %s is not in %s", run_name, faults_file));
      finish_run();
    end
    $display("run %s: SELECT %h INVERT %h, expected FAIL %h BIST_FIRST_FAIL %h",
             run_name, select, invert, expected_fail, expected_first_fail);
  endtask

  // RESETS
  // Both resets are asserted from time zero and released at falling edges
  // of their clocks, rst_cfg_n first.
  task automatic release_resets();
    repeat (8) @(negedge clk);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // SCAN FLUSH
  // With +flush_cycles=N the chains are shifted with seeded random data for
  // N clk_cfg cycles before the resets, so that every scan flop, the
  // functional registers without a reset included, holds a known value when
  // the test starts. test_mode puts the reset pins straight onto every
  // flop's reset, so both resets are high for the shift. They are asserted
  // again before scan_en and test_mode fall: a functional edge with the
  // flushed state would load the macros' unknown read words into the
  // registers that take them.
  int flush_cycles = 0;
  int flush_seed = 1;
  bit flushing = 1'b0;
  int flush_state;

  always @(negedge clk) if (flushing) scan_in[7:0] = 8'($random(flush_state));
  always @(negedge clk_cfg) if (flushing) scan_in[8] = 1'($random(flush_state));

  task automatic scan_flush();
    flush_state = flush_seed;
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    flushing = 1'b1;
    repeat (flush_cycles) @(negedge clk_cfg);
    flushing = 1'b0;
    @(negedge clk);
    scan_in = '0;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    $display("scan flush: %0d clk_cfg cycles of seed %0d, resets asserted at %0d ps", flush_cycles, flush_seed,
             longint'($realtime * 1000.0));
    repeat (2) @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
  endtask

  task automatic pulse_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // SELF-TEST
  logic [31:0] status;
  logic [31:0] first_fail;
  longint start_ack = 0;
  longint last_busy_request = 0;
  longint first_done_ack = 0;
  int polls = 0;

  function automatic logic [11:0] fail_field(logic [31:0] word);
    return word[15:4];
  endfunction

  task automatic run_test();
    register_check(ID, BLOCK_ID, "ID");
    register_read(BIST_STATUS, status);
    if (status[31:24] !== marker) begin
      fail($sformatf("BIST_STATUS reads %h without the marker %h: the design has no self-test", status, marker));
      finish_run();
    end
    if (status !== status_reset) fail($sformatf("BIST_STATUS reads %h after reset, expected %h", status, status_reset));
    register_check(BIST_CONTROL, BIST_CONTROL_RESET, "BIST_CONTROL after reset");
    register_check(BIST_FIRST_FAIL, 32'h0, "BIST_FIRST_FAIL after reset");
    register_check(CONTROL, 32'h0, "CONTROL after reset");

    register_write(BIST_CONTROL, {4'd0, invert, select, 4'd1});
    start_ack = ack_cycle;
    last_busy_request = start_ack;

    // Poll until DONE. A read that shows DONE must have been answered at
    // least ACCESS_CYCLES after the start's acknowledge, and a read asked
    // for later than the run time allows must show it.
    forever begin
      register_read(BIST_STATUS, status);
      polls++;
      if (status[31:24] !== marker) poll_fail("marker", $sformatf("BIST_STATUS reads %h without the marker", status));
      if (status[2] !== 1'b0) poll_fail("refused", $sformatf("BIST_STATUS reads %h: the start was refused", status));
      if (status[3] !== 1'b1) poll_fail("held", $sformatf("BIST_STATUS reads %h: HELD is not set after the start", status));
      if (status[0] === status[1]) poll_fail("busy", $sformatf("BIST_STATUS reads %h: BUSY and DONE are not opposite", status));
      if ((fail_field(status) & ~expected_fail) !== 12'h0)
        poll_fail("fail", $sformatf("FAIL reads %h during the test, expected only bits of %h", fail_field(status), expected_fail));
      if (status[1] === 1'b1) begin
        first_done_ack = ack_cycle;
        if (ack_cycle - start_ack < ACCESS_CYCLES)
          fail($sformatf("DONE seen %0d cycles after the start's acknowledge, fewer than %0d",
                         ack_cycle - start_ack, ACCESS_CYCLES));
        break;
      end
      last_busy_request = request_cycle;
      if (request_cycle - start_ack > ACCESS_CYCLES + EXTRA_CYCLES) begin
        fail($sformatf("DONE not seen %0d cycles after the start's acknowledge", request_cycle - start_ack));
        break;
      end
    end
    if (polls == 1) fail("the first read after the start already shows DONE");
    $display("DONE rose between %0d and %0d cycles after the start's acknowledge",
             last_busy_request - start_ack, first_done_ack - start_ack);

    // Fail record
    register_read(BIST_FIRST_FAIL, first_fail);
    if (status !== (status_reset | {16'd0, expected_fail, 4'b1010}))
      fail($sformatf("BIST_STATUS reads %h at DONE, expected %h", status, status_reset | {16'd0, expected_fail, 4'b1010}));
    if (fail_field(status) !== expected_fail)
      fail($sformatf("FAIL reads %h, expected %h", fail_field(status), expected_fail));
    if (first_fail !== expected_first_fail)
      fail($sformatf("BIST_FIRST_FAIL reads %h (macro %0d element %0d address %0d), expected %h (macro %0d element %0d address %0d)",
                     first_fail, first_fail[27:24], first_fail[19:16], first_fail[8:0],
                     expected_first_fail, expected_first_fail[27:24], expected_first_fail[19:16], expected_first_fail[8:0]));
    $display("RESULT %s FAIL %h valid %0d macro %0d element %0d address %0d", run_name, fail_field(status),
             first_fail[31], first_fail[27:24], first_fail[19:16], first_fail[8:0]);

    // The result stays until rst_n, which returns every self-test register to its reset value.
    register_check(BIST_FIRST_FAIL, expected_first_fail, "BIST_FIRST_FAIL read again");
    pulse_core_reset();
    register_check(BIST_STATUS, status_reset, "BIST_STATUS after rst_n");
    register_check(BIST_FIRST_FAIL, 32'h0, "BIST_FIRST_FAIL after rst_n");
    register_check(BIST_CONTROL, BIST_CONTROL_RESET, "BIST_CONTROL after rst_n");
  endtask

  initial begin
    void'($value$plusargs("fault=%s", run_name));
    void'($value$plusargs("faults=%s", faults_file));
    void'($value$plusargs("marker=%h", marker));
    void'($value$plusargs("flush_cycles=%d", flush_cycles));
    void'($value$plusargs("flush_seed=%d", flush_seed));
    status_reset = {marker, 24'h0};
    read_expectation();
    if (flush_cycles > 0) scan_flush();
    release_resets();
    run_test();
    finish_run();
  end

endmodule
