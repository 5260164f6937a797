`timescale 1ns/1ps

module memory_test_mode_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int RELEASE_LIMIT = 20000;
  localparam logic [31:0] BLOCK_ID = 32'h534C_0001;
  localparam logic [127:0] MID_GREY = {16{8'h80}};

  // REGISTERS
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] PIC_SIZE = 16'h0010;
  localparam logic [15:0] STRIDE = 16'h0014;
  localparam logic [15:0] LUMA_BASE = 16'h0020;
  localparam logic [15:0] CHROMA_BASE = 16'h0030;
  localparam logic [15:0] LEAD = 16'h0048;
  localparam logic [15:0] PICTURES_RELEASED = 16'h0080;
  localparam logic [15:0] TOKENS_DROPPED = 16'h0084;
  localparam logic [15:0] MACROBLOCKS_CONCEALED = 16'h00A4;
  localparam logic [15:0] VECTOR_LATENCY_MAX = 16'h00B0;

  // Token kinds
  localparam logic [1:0] COMPLETION = 2'd0;
  localparam logic [1:0] LOSS = 2'd1;
  localparam logic [1:0] PICTURE_END = 2'd2;

  // CLOCKS
  // Both clocks run at the shift period while test_mode is high.
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  real clk_period_ns = 8.333;
  bit shift_clocks = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #((shift_clocks ? SHIFT_PERIOD_NS : clk_period_ns) / 2.0) clk = ~clk;
  end

  initial forever #((shift_clocks ? SHIFT_PERIOD_NS : CFG_PERIOD_NS) / 2.0) clk_cfg = ~clk_cfg;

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

  // RANDOM NUMBERS
  // A generator of the bench's own, so that every simulator draws the same
  // sequence from a seed.
  int unsigned random_state = 32'h6C8E_9CF5;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // RESULTS
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) $display("BENCH FAIL cycle %0d: %s", cycle, message);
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

  // INPUT MODES
  // Idle holds every input of the ports at rest. Agents drive tokens,
  // entries, the frame store and the release sink from the queues below.
  // Random drives every input but the clocks, resets and modes at random.
  typedef enum logic [1:0] {IDLE, AGENTS, RANDOM} mode_t;
  mode_t mode = IDLE;

  logic [47:0] token_queue [$];
  logic [47:0] entry_queue [$];
  logic [31:0] releases [$];
  int read_beats_pending [$];

  bit tok_fire = 1'b0;
  bit mf_fire = 1'b0;
  bit r_fire = 1'b0;
  bit aw_fire = 1'b0;
  bit w_fire = 1'b0;
  bit b_fire = 1'b0;
  int entries_taken = 0;
  int read_beats = 0;
  int aw_done = 0;
  int w_done = 0;
  int b_done = 0;
  int test_entries_taken = 0;
  logic [3:0] random_entry_tag = '0;
  int picture_blocks = 1;

  int unsigned expected_writes [logic [31:0]];
  int reference_buffer = 0;
  bit grey_writes = 1'b0;

  task automatic idle_inputs();
    tok_valid = 1'b0;
    tok_data = '0;
    mf_valid = 1'b0;
    mf_data = '0;
    rel_ready = 1'b0;
    rel_start = 1'b0;
    rel_start_tag = '0;
    fs_arready = 1'b0;
    fs_rvalid = 1'b0;
    fs_rdata = '0;
    fs_rresp = '0;
    fs_rlast = 1'b0;
    fs_awready = 1'b0;
    fs_wready = 1'b0;
    fs_bvalid = 1'b0;
    fs_bresp = '0;
    scan_in = '0;
  endtask

  task automatic random_inputs();
    scan_in = 9'(random_word());
    tok_valid = chance(10);
    tok_data = {random_word(), random_word()};
    mf_valid = chance(60);
    mf_data = {random_word(), random_word()};
    if (chance(75)) mf_data[47:32] = {random_entry_tag, 12'(random_range(0, picture_blocks - 1))};
    rel_ready = chance(50);
    rel_start = chance(5);
    rel_start_tag = 4'(random_word());
    fs_arready = chance(50);
    fs_rvalid = chance(50);
    fs_rdata = {random_word(), random_word(), random_word(), random_word()};
    fs_rresp = 2'(random_word());
    fs_rlast = chance(50);
    fs_awready = chance(50);
    fs_wready = chance(50);
    fs_bvalid = chance(50);
    fs_bresp = 2'(random_word());
    if (mf_valid && mf_ready === 1'b1) test_entries_taken++;
  endtask

  // Transfers are decided at the falling edge. The inputs set there and the
  // outputs of the last rising edge both hold until the next rising edge,
  // where the words move.
  task automatic drive_agents();
    logic [31:0] line;

    if (tok_fire) begin
      void'(token_queue.pop_front());
      tok_valid = 1'b0;
    end
    if (mf_fire) begin
      void'(entry_queue.pop_front());
      entries_taken++;
      mf_valid = 1'b0;
    end
    if (r_fire) begin
      read_beats++;
      read_beats_pending[0]--;
      if (read_beats_pending[0] == 0) void'(read_beats_pending.pop_front());
      fs_rvalid = 1'b0;
    end
    if (aw_fire) aw_done++;
    if (w_fire) w_done++;
    if (b_fire) b_done++;

    // Tokens and entries, each word held until it is taken
    if (!tok_valid && token_queue.size() > 0 && chance(70)) begin
      tok_valid = 1'b1;
      tok_data = token_queue[0];
    end
    tok_fire = tok_valid && tok_ready === 1'b1;
    if (!mf_valid && entry_queue.size() > 0 && chance(70)) begin
      mf_valid = 1'b1;
      mf_data = entry_queue[0];
    end
    mf_fire = mf_valid && mf_ready === 1'b1;

    // Release sink
    rel_ready = chance(70);
    if (rel_ready && rel_valid === 1'b1) releases.push_back(rel_data);

    // Frame-store reads, OKAY in order, the last beat of each burst marked
    fs_arready = chance(70);
    if (fs_arready && fs_arvalid === 1'b1) begin
      read_beats_pending.push_back(int'(fs_arlen) + 1);
      if (fs_araddr[3:0] != 0) fail($sformatf("read address %h is not aligned to 16 bytes", fs_araddr));
      if (!in_reference(fs_araddr))
        fail($sformatf("read address %h lies outside buffer %0d", fs_araddr, reference_buffer));
    end
    if (!fs_rvalid && read_beats_pending.size() > 0 && chance(70)) begin
      fs_rvalid = 1'b1;
      fs_rdata = {random_word(), random_word(), random_word(), random_word()};
      fs_rresp = 2'd0;
      fs_rlast = read_beats_pending[0] == 1;
    end
    r_fire = fs_rvalid && fs_rready === 1'b1;

    // Frame-store writes, each address expected once, answered OKAY
    fs_awready = chance(70);
    aw_fire = fs_awready && fs_awvalid === 1'b1;
    if (aw_fire) begin
      line = fs_awaddr;
      if (!expected_writes.exists(line)) fail($sformatf("write to %h, which no concealed macroblock covers", line));
      else if (expected_writes[line] == 1) expected_writes.delete(line);
      else expected_writes[line]--;
    end
    fs_wready = chance(70);
    w_fire = fs_wready && fs_wvalid === 1'b1;
    if (w_fire && grey_writes && fs_wdata !== MID_GREY)
      fail($sformatf("write data %h of a picture without predecessor is not mid-grey", fs_wdata));
    fs_bvalid = (aw_done < w_done ? aw_done : w_done) > b_done;
    fs_bresp = 2'd0;
    b_fire = fs_bvalid && fs_bready === 1'b1;
  endtask

  always @(negedge clk) begin
    case (mode)
      IDLE: idle_inputs();
      AGENTS: drive_agents();
      RANDOM: random_inputs();
      default: idle_inputs();
    endcase
  end

  // REGISTER PORT
  // The sequence posts one access at a time. The master raises cfg_req with
  // the access held, takes cfg_rdata while cfg_ack is high, and waits for
  // cfg_ack to fall before the next.
  typedef enum logic [1:0] {PORT_IDLE, PORT_ACK, PORT_DROP} port_state_t;
  port_state_t port_state = PORT_IDLE;
  bit access_pending = 1'b0;
  bit access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_read_data = '0;
  int port_waited = 0;

  always @(negedge clk_cfg) begin
    if (mode == RANDOM) begin
      port_state = PORT_IDLE;
      cfg_req = chance(50);
      cfg_write = chance(50);
      cfg_addr = 16'(random_word());
      cfg_wdata = random_word();
    end else begin
      case (port_state)
        PORT_IDLE: begin
          cfg_req = 1'b0;
          if (access_pending) begin
            cfg_write = access_write;
            cfg_addr = access_address;
            cfg_wdata = access_data;
            cfg_req = 1'b1;
            port_waited = 0;
            port_state = PORT_ACK;
          end
        end
        PORT_ACK: begin
          if (cfg_ack === 1'b1) begin
            access_read_data = cfg_rdata;
            cfg_req = 1'b0;
            port_waited = 0;
            port_state = PORT_DROP;
          end else if (++port_waited > HANDSHAKE_LIMIT) begin
            fail($sformatf("no cfg_ack for the access to %h", access_address));
            finish_run();
          end
        end
        PORT_DROP: begin
          if (cfg_ack === 1'b0) begin
            access_pending = 1'b0;
            port_state = PORT_IDLE;
          end else if (++port_waited > HANDSHAKE_LIMIT) begin
            fail($sformatf("cfg_ack stays high after the access to %h", access_address));
            finish_run();
          end
        end
        default: port_state = PORT_IDLE;
      endcase
    end
  end

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    access_write = write;
    access_address = address;
    access_data = data;
    access_pending = 1'b1;
    wait (!access_pending);
    read_data = access_read_data;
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

  // PICTURES
  int width = 4;
  int height = 2;
  logic [31:0] stride = 32'h100;
  logic [31:0] luma_base [4];
  logic [31:0] chroma_base [4];

  function automatic bit in_reference(logic [31:0] address);
    return (address >= luma_base[reference_buffer] && address < luma_base[reference_buffer] + 16 * height * stride) ||
           (address >= chroma_base[reference_buffer] && address < chroma_base[reference_buffer] + 8 * height * stride);
  endfunction

  function automatic logic [47:0] token(logic [3:0] tag, logic [1:0] kind, int first, int last);
    return {16'd0, tag, 2'd0, kind, 12'(last), 12'(first)};
  endfunction

  function automatic logic [47:0] entry(logic [3:0] tag, int block, bit intra);
    logic [13:0] mvx = 14'(random_range(-64, 64));
    logic [11:0] mvy = 12'(random_range(-48, 48));
    return {tag, 12'(block), 1'b0, intra, 4'(random_range(1, 2)), mvy, mvx};
  endfunction

  // The 24 line writes of a concealed macroblock into the buffer of its tag
  task automatic expect_writes(logic [3:0] tag, int block);
    int column = block % width;
    int row = block / width;
    logic [31:0] line;
    for (int i = 0; i < 16; i++) begin
      line = luma_base[tag % 4] + (16 * row + i) * stride + 16 * column;
      expected_writes[line] = expected_writes.exists(line) ? expected_writes[line] + 1 : 1;
    end
    for (int i = 0; i < 8; i++) begin
      line = chroma_base[tag % 4] + (8 * row + i) * stride + 16 * column;
      expected_writes[line] = expected_writes.exists(line) ? expected_writes[line] + 1 : 1;
    end
  endtask

  // Tokens and entries of one picture with macroblocks first_lost to
  // last_lost lost. It returns the number of inter entries sent.
  function automatic int queue_picture(logic [3:0] tag, int first_lost, int last_lost, int inter_percent);
    int blocks = width * height;
    int inter = 0;
    bit intra;
    if (first_lost > 0) token_queue.push_back(token(tag, COMPLETION, 0, first_lost - 1));
    token_queue.push_back(token(tag, LOSS, first_lost, last_lost));
    if (last_lost < blocks - 1) token_queue.push_back(token(tag, COMPLETION, last_lost + 1, blocks - 1));
    token_queue.push_back(token(tag, PICTURE_END, 0, 0));
    for (int block = 0; block < blocks; block++) begin
      if (block >= first_lost && block <= last_lost) continue;
      intra = !chance(inter_percent);
      if (!intra) inter++;
      entry_queue.push_back(entry(tag, block, intra));
    end
    return inter;
  endfunction

  task automatic set_up_registers();
    register_check(ID, BLOCK_ID, "ID");
    register_write(PIC_SIZE, {18'd0, 6'(height), 1'b0, 7'(width)});
    register_check(PIC_SIZE, {18'd0, 6'(height), 1'b0, 7'(width)}, "PIC_SIZE");
    register_write(STRIDE, stride);
    for (int k = 0; k < 4; k++) begin
      register_write(LUMA_BASE + 16'(4 * k), luma_base[k]);
      register_write(CHROMA_BASE + 16'(4 * k), chroma_base[k]);
    end
    register_check(LUMA_BASE + 16'd12, luma_base[3], "LUMA_BASE[3]");
    register_write(CONTROL, 32'd1);
    register_check(CONTROL, 32'd1, "CONTROL");
  endtask

  // Waits for a release token and checks the fields that the picture fixes
  task automatic check_release(logic [3:0] tag, int concealed, int damaged, bit no_reference);
    logic [31:0] token_seen;
    int waited = 0;
    while (releases.size() == 0) begin
      @(posedge clk);
      if (++waited > RELEASE_LIMIT) begin
        fail($sformatf("picture %0d not released after %0d cycles", tag, RELEASE_LIMIT));
        finish_run();
      end
    end
    token_seen = releases.pop_front();
    $display("release of picture %0d: %h after %0d cycles", tag, token_seen, waited);
    if (token_seen[3:0] != tag) fail($sformatf("release tag %0d, expected %0d", token_seen[3:0], tag));
    if (token_seen[15:4] != 12'(damaged))
      fail($sformatf("picture %0d released with %0d damaged, expected %0d", tag, token_seen[15:4], damaged));
    if (token_seen[27:16] != 12'(concealed))
      fail($sformatf("picture %0d released with %0d concealed, expected %0d", tag, token_seen[27:16], concealed));
    if (token_seen[29] != no_reference)
      fail($sformatf("picture %0d released with no_reference %b", tag, token_seen[29]));
    if (token_seen[28] || token_seen[31:30] != 2'b00)
      fail($sformatf("picture %0d released with late, bus_error or dropped set", tag));
  endtask

  task automatic wait_writes_done();
    int waited = 0;
    while (expected_writes.size() != 0 || b_done != w_done || b_done != aw_done) begin
      @(posedge clk);
      if (++waited > RELEASE_LIMIT) begin
        fail($sformatf("%0d expected writes not seen", expected_writes.size()));
        finish_run();
      end
    end
  endtask

  // Both resets asserted with the clocks running and every input at rest.
  // Every ready and valid output of each domain must be low while its reset
  // is held, and each must stay low after it until the engine is enabled.
  task automatic reset_both(int cycles);
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (2) @(negedge clk);
    repeat (cycles) begin
      @(negedge clk);
      if ({tok_ready, mf_ready, rel_valid, fs_arvalid, fs_awvalid, fs_wvalid, fs_rready, fs_bready} !== '0)
        fail("a ready or valid output is not low during rst_n");
      if (cfg_ack !== 1'b0) fail("cfg_ack is not low during rst_cfg_n");
    end
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  task automatic check_quiet(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if ({mf_ready, rel_valid, fs_arvalid, fs_awvalid, fs_wvalid} !== '0)
        fail("mf_ready, rel_valid or a frame-store valid is not low before the first picture");
    end
  endtask

  // SEQUENCE
  int seed = 1;
  int windows = 6;
  int shift_cycles = 0;
  int capture_cycles = 0;

  initial begin
    int inter;
    int lost;
    int capture;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("windows=%d", windows));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h6C8E_9CF5;
    width = random_range(3, 6);
    height = random_range(2, 3);
    picture_blocks = width * height;
    for (int k = 0; k < 4; k++) begin
      luma_base[k] = 32'h1000_0000 + 32'(k) * 32'h0001_0000;
      chroma_base[k] = 32'h1000_8000 + 32'(k) * 32'h0001_0000;
    end
    $display("picture %0d x %0d macroblocks, seed %0d, %0d test-mode windows", width, height, seed, windows);

    // RESET
    reset_both(8);
    check_quiet(8);

    // FUNCTIONAL SET-UP
    // A first picture, whose lost macroblock is written mid-grey without a
    // read, then a picture concealed from it.
    set_up_registers();
    @(posedge clk);
    mode = AGENTS;

    lost = random_range(0, picture_blocks - 1);
    inter = queue_picture(4'd0, lost, lost, 50);
    expect_writes(4'd0, lost);
    grey_writes = 1'b1;
    check_release(4'd0, 1, inter + 1, 1'b1);
    wait_writes_done();
    if (read_beats != 0) fail($sformatf("%0d read beats for a picture without predecessor", read_beats));
    grey_writes = 1'b0;

    lost = random_range(0, picture_blocks - 2);
    reference_buffer = 0;
    void'(queue_picture(4'd1, lost, lost + 1, 0));
    expect_writes(4'd1, lost);
    expect_writes(4'd1, lost + 1);
    check_release(4'd1, 2, 2, 1'b0);
    wait_writes_done();
    if (read_beats != 104) fail($sformatf("%0d read beats for two concealed macroblocks, expected 104", read_beats));
    $display("%0d entries taken, %0d read beats, %0d writes before test mode", entries_taken, read_beats, w_done);

    // TEST MODE
    // The next picture's entries are being taken and its loss concealed when
    // test_mode rises, and the random entries keep the head picture's tag.
    lost = random_range(0, picture_blocks - 2);
    reference_buffer = 1;
    void'(queue_picture(4'd2, lost, lost + 1, 50));
    expect_writes(4'd2, lost);
    expect_writes(4'd2, lost + 1);
    repeat (random_range(8, 40)) @(posedge clk);
    random_entry_tag = 4'd2;
    @(negedge clk);
    #1;
    mode = RANDOM;
    test_mode = 1'b1;
    shift_clocks = 1'b1;
    for (int window = 0; window < windows; window++) begin
      scan_en = 1'b1;
      repeat (random_range(16, 64)) begin
        @(negedge clk);
        shift_cycles++;
      end
      #1;
      scan_en = 1'b0;
      capture = random_range(1, 3);
      repeat (capture) begin
        @(negedge clk);
        capture_cycles++;
      end
      #1;
    end
    $display("test mode: %0d shift and %0d capture cycles in %0d windows, %0d entries taken",
             shift_cycles, capture_cycles, windows, test_entries_taken);

    // LEAVE TEST MODE
    mode = IDLE;
    test_mode = 1'b0;
    shift_clocks = 1'b0;
    token_queue.delete();
    entry_queue.delete();
    releases.delete();
    read_beats_pending.delete();
    expected_writes.delete();
    {tok_fire, mf_fire, r_fire, aw_fire, w_fire, b_fire} = '0;
    {read_beats, aw_done, w_done, b_done} = '0;
    repeat (4) @(negedge clk);
    reset_both(8);
    check_quiet(16);

    // AFTER THE RESET
    register_check(ID, BLOCK_ID, "ID after reset");
    register_check(CONTROL, 32'd0, "CONTROL after reset");
    register_check(STATUS, 32'd0, "STATUS after reset");
    register_check(PIC_SIZE, 32'h0000_2D50, "PIC_SIZE after reset");
    register_check(STRIDE, 32'h0000_0500, "STRIDE after reset");
    register_check(LUMA_BASE, 32'd0, "LUMA_BASE[0] after reset");
    register_check(LEAD, 32'd5120, "LEAD after reset");
    register_check(PICTURES_RELEASED, 32'd0, "PICTURES_RELEASED after reset");
    register_check(TOKENS_DROPPED, 32'd0, "TOKENS_DROPPED after reset");
    register_check(MACROBLOCKS_CONCEALED, 32'd0, "MACROBLOCKS_CONCEALED after reset");
    register_check(VECTOR_LATENCY_MAX, 32'd0, "VECTOR_LATENCY_MAX after reset");
    check_quiet(4);

    // The engine starts again with a first picture of another tag
    set_up_registers();
    @(posedge clk);
    mode = AGENTS;
    lost = random_range(0, picture_blocks - 1);
    inter = queue_picture(4'd7, lost, lost, 50);
    expect_writes(4'd7, lost);
    grey_writes = 1'b1;
    check_release(4'd7, 1, inter + 1, 1'b1);
    wait_writes_done();
    if (read_beats != 0) fail($sformatf("%0d read beats for a picture without predecessor", read_beats));
    register_check(PICTURES_RELEASED, 32'd1, "PICTURES_RELEASED");
    register_check(MACROBLOCKS_CONCEALED, 32'd1, "MACROBLOCKS_CONCEALED");

    finish_run();
  end

endmodule
