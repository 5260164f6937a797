`timescale 1ns/1ps

package port_rules_map;

  // REGISTER MAP
  localparam logic [15:0] CONTROL_ADDRESS           = 16'h0004;
  localparam logic [15:0] PIC_SIZE_ADDRESS          = 16'h0010;
  localparam logic [15:0] STRIDE_ADDRESS            = 16'h0014;
  localparam logic [15:0] LUMA_BASE_ADDRESS         = 16'h0020;
  localparam logic [15:0] CHROMA_BASE_ADDRESS       = 16'h0030;
  localparam logic [15:0] DISPLAY_DELAY_ADDRESS     = 16'h0040;
  localparam logic [15:0] ROW_TIME_ADDRESS          = 16'h0044;
  localparam logic [15:0] LEAD_ADDRESS              = 16'h0048;
  localparam logic [15:0] PICTURES_RELEASED_ADDRESS = 16'h0080;
  localparam logic [15:0] TOKENS_DROPPED_ADDRESS    = 16'h0084;
  localparam logic [15:0] TAG_ERRORS_ADDRESS        = 16'h0088;
  localparam logic [15:0] FORMAT_ERRORS_ADDRESS     = 16'h008C;
  localparam logic [15:0] ENTRIES_DISCARDED_ADDRESS = 16'h0090;
  localparam logic [15:0] ENTRIES_IGNORED_ADDRESS   = 16'h0094;
  localparam logic [15:0] LATE_CONCEALS_ADDRESS     = 16'h0098;
  localparam logic [15:0] DEADLINE_ROWS_ADDRESS     = 16'h00A8;

  // TOKEN KINDS
  localparam int COMPLETION  = 0;
  localparam int LOSS        = 1;
  localparam int PICTURE_END = 2;

  // DISPLAY SINK MODES
  localparam int READY_ALWAYS = 0;
  localparam int READY_HELD   = 1;
  localparam int READY_PAUSES = 2;
  localparam int READY_MANUAL = 3;

  function automatic logic [47:0] make_token(int kind, int tag, int first, int last);
    logic [47:0] token;
    token = '0;
    token[11:0] = 12'(first);
    token[23:12] = 12'(last);
    token[25:24] = 2'(kind);
    token[31:28] = 4'(tag);
    return token;
  endfunction

  function automatic logic [47:0] make_entry(int tag, int block, int mvx, int mvy, int distance, bit intra);
    logic [47:0] entry;
    entry = '0;
    entry[13:0] = 14'(mvx);
    entry[25:14] = 12'(mvy);
    entry[29:26] = 4'(distance);
    entry[30] = intra;
    entry[43:32] = 12'(block);
    entry[47:44] = 4'(tag);
    return entry;
  endfunction

  function automatic int unsigned hash32(int unsigned value);
    int unsigned mixed;
    mixed = value * 32'h9E37_79B1;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h85EB_CA77;
    mixed = mixed ^ (mixed >> 13);
    return mixed;
  endfunction

  // FRAME BUFFERS AS CONFIGURED
  function automatic logic [31:0] default_luma_base(int buffer);
    return 32'h1000_0000 + 32'(buffer) * 32'h0040_0000 + 32'(buffer) * 32'h7A0;
  endfunction

  function automatic logic [31:0] default_chroma_base(int buffer);
    return default_luma_base(buffer) + 32'h0020_0340;
  endfunction

endpackage


// One engine with its sources, display sink, frame store and register master.
module port_rules_engine #(parameter string LABEL = "engine") (
  input logic clk,
  input logic clk_cfg
);
  import port_rules_map::*;

  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT PORTS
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

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  slice_conceal dut (.*);

  // RESULTS
  int failures = 0;
  string first_failure = "";
  event gave_up;

  function automatic void fail(string message);
    failures++;
    if (failures == 1) first_failure = $sformatf("%s, cycle %0d: %s", LABEL, cycle, message);
    if (failures <= 20) $display("check failed, %s, cycle %0d: %s", LABEL, cycle, message);
  endfunction

  // A wait that timed out ends the run, since nothing after it can be judged.
  function automatic void give_up(string message);
    fail(message);
    -> gave_up;
  endfunction

  int unsigned random_state = 32'h2545_F491;

  function automatic int random_range(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + int'(random_state % (high - low + 1));
  endfunction

  // REGISTER MASTER
  typedef struct packed {
    logic write;
    logic [15:0] address;
    logic [31:0] data;
  } register_request_t;

  register_request_t register_requests [$];
  logic [31:0] register_results [int];
  int register_issued = 0;
  int register_completed = 0;

  // Every access starts on the first rising clk_cfg edge after a falling one, so that two
  // engines given the same requests at the same time start them on the same edge.
  initial begin
    register_request_t request;
    int edges;
    forever begin
      wait (register_requests.size() > 0);
      request = register_requests.pop_front();
      @(negedge clk_cfg);
      @(posedge clk_cfg);
      cfg_write <= request.write;
      cfg_addr <= request.address;
      cfg_wdata <= request.data;
      cfg_req <= 1'b1;

      edges = 0;
      do begin
        @(posedge clk_cfg);
        edges++;
      end while (cfg_ack !== 1'b1 && edges < 4000);
      if (cfg_ack !== 1'b1) give_up($sformatf("no cfg_ack for the access to 0x%04h", request.address));
      register_results[register_completed] = cfg_rdata;
      cfg_req <= 1'b0;

      edges = 0;
      do begin
        @(posedge clk_cfg);
        edges++;
      end while (cfg_ack !== 1'b0 && edges < 4000);
      if (cfg_ack !== 1'b0) give_up("cfg_ack stays high after cfg_req fell");
      register_completed++;
    end
  end

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int ticket;
    ticket = register_issued++;
    register_requests.push_back({write, address, data});
    wait (register_completed > ticket);
    read_data = register_results[ticket];
    register_results.delete(ticket);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic register_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %0d (0x%08h), expected %0d", name, data, data, expected));
  endtask

  task automatic configure(input int width, input int height);
    register_write(PIC_SIZE_ADDRESS, {18'd0, 6'(height), 1'b0, 7'(width)});
    register_write(STRIDE_ADDRESS, 32'(16 * width + 48));
    for (int buffer = 0; buffer < 4; buffer++) begin
      register_write(LUMA_BASE_ADDRESS + 16'(4 * buffer), default_luma_base(buffer));
      register_write(CHROMA_BASE_ADDRESS + 16'(4 * buffer), default_chroma_base(buffer));
    end
  endtask

  // No access may be acknowledged while rst_n is asserted.
  realtime ack_rise_time = -1.0;

  always @(posedge cfg_ack) begin
    if (cfg_ack === 1'b1) begin
      ack_rise_time = $realtime;
      if (rst_n !== 1'b1) fail("cfg_ack rose while rst_n was asserted");
    end
  end

  // LINK TOKENS
  logic [47:0] token_queue [$];

  always @(posedge clk) begin
    if (!tok_valid || tok_ready === 1'b1) begin
      if (token_queue.size() > 0) begin
        tok_valid <= 1'b1;
        tok_data <= token_queue.pop_front();
      end else begin
        tok_valid <= 1'b0;
      end
    end
  end

  task automatic send_token(input int kind, input int tag, input int first, input int last);
    token_queue.push_back(make_token(kind, tag, first, last));
  endtask

  // MOTION FIELD ENTRIES
  // Bit 48 of a queued entry marks one that the bench expects to be discarded. The core
  // drops every entry that it has not delivered when rst_n is asserted, the one at the port
  // included. With delivery_paused set it presents no new entry, as while it still decodes.
  logic [48:0] entry_queue [$];
  logic mf_discard = 1'b0;
  bit delivery_paused = 1'b0;

  always @(negedge rst_n) begin
    entry_queue.delete();
    mf_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mf_valid <= 1'b0;
    end else if (!mf_valid || mf_ready === 1'b1) begin
      if (entry_queue.size() > 0 && !delivery_paused) begin
        mf_valid <= 1'b1;
        {mf_discard, mf_data} <= entry_queue.pop_front();
      end else begin
        mf_valid <= 1'b0;
      end
    end
  end

  task automatic send_entries(input int tag, input int from, input int to, input bit intra, input bit discard);
    int unsigned mixed;
    for (int block = from; block <= to; block++) begin
      mixed = hash32(32'(tag * 4096 + block));
      entry_queue.push_back({discard, make_entry(tag, block, int'(mixed % 81) - 40, int'((mixed >> 8) % 49) - 24,
                                                 1 + int'((mixed >> 16) % 3), intra)});
    end
  endtask

  task automatic send_entry(input int tag, input int block);
    entry_queue.push_back({1'b0, make_entry(tag, block, 0, 0, 1, 1'b1)});
  endtask

  task automatic send_inter_entry(input int tag, input int block, input int mvx, input int mvy);
    entry_queue.push_back({1'b0, make_entry(tag, block, mvx, mvy, 1, 1'b0)});
  endtask

  // DISPLAY
  int rel_mode = READY_ALWAYS;
  int pause_left = 0;

  always @(posedge clk) begin
    case (rel_mode)
      READY_ALWAYS: rel_ready <= 1'b1;
      READY_HELD: rel_ready <= 1'b0;
      READY_PAUSES:
        if (pause_left > 0) begin
          rel_ready <= 1'b0;
          pause_left--;
        end else begin
          rel_ready <= 1'b1;
          pause_left = random_range(1, 300);
        end
      default: ;
    endcase
  end

  task automatic display_start(input int tag);
    @(posedge clk);
    rel_start <= 1'b1;
    rel_start_tag <= 4'(tag);
    @(posedge clk);
    rel_start <= 1'b0;
  endtask

  // HANDSHAKES
  bit order_checks = 1'b0;           // entries and releases must follow picture_order
  int picture_order [$];
  bit token_seen [16];
  int releases_since_reset = 0;
  int discards_taken = 0;
  longint tokens_taken = 0;
  longint entries_taken = 0;
  longint releases_taken = 0;
  longint last_entry_cycle = -100;
  longint entry_cycle [$];
  logic [31:0] release_data [$];
  longint release_cycle [$];

  always @(negedge rst_n) begin
    releases_since_reset = 0;
    token_seen = '{default: 1'b0};
  end

  function automatic void check_entry(bit discard, logic [47:0] data);
    int tag;
    int head;
    tag = int'(data[47:44]);
    if (discard) begin
      discards_taken++;
      return;
    end
    if (releases_since_reset >= picture_order.size()) begin
      fail($sformatf("entry of picture %0d macroblock %0d taken after the last picture was released", tag, data[43:32]));
      return;
    end
    head = picture_order[releases_since_reset];
    if (tag != head)
      fail($sformatf("entry of picture %0d macroblock %0d taken while picture %0d is the head", tag, data[43:32], head));
    else if (!token_seen[tag])
      fail($sformatf("entry of picture %0d macroblock %0d taken before the picture was opened", tag, data[43:32]));
  endfunction

  function automatic void check_release(logic [31:0] data);
    if (releases_since_reset >= picture_order.size())
      fail($sformatf("release token 0x%08h after the last picture", data));
    else if (int'(data[3:0]) != picture_order[releases_since_reset])
      fail($sformatf("release token 0x%08h where picture %0d comes next", data, picture_order[releases_since_reset]));
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (tok_valid && tok_ready === 1'b1) begin
        tokens_taken++;
        token_seen[tok_data[31:28]] = 1'b1;
      end
      if (mf_valid && mf_ready === 1'b1) begin
        if (cycle - last_entry_cycle < 4) fail($sformatf("entries taken %0d cycles apart", cycle - last_entry_cycle));
        last_entry_cycle = cycle;
        entry_cycle.push_back(cycle);
        if (order_checks) check_entry(mf_discard, mf_data);
        entries_taken++;
      end
      if (rel_valid === 1'b1 && rel_ready) begin
        release_data.push_back(rel_data);
        release_cycle.push_back(cycle);
        if (order_checks) check_release(rel_data);
        token_seen[rel_data[3:0]] = 1'b0;
        releases_since_reset++;
        releases_taken++;
      end
    end
  end

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_for_releases(input longint count, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (releases_taken < count) begin
      @(posedge clk);
      if (cycle > deadline) begin
        give_up($sformatf("release %0d not taken within %0d cycles (%0d taken)", count, limit, releases_taken));
        return;
      end
    end
  endtask

  // Returns once a token of the tag has stood at the port, not taken, for the given cycles.
  task automatic wait_for_token_held(input int tag, input int cycles, input int limit);
    longint deadline;
    int held;
    deadline = cycle + limit;
    held = 0;
    while (held < cycles) begin
      @(posedge clk);
      if (tok_valid && int'(tok_data[31:28]) == tag && tok_ready !== 1'b1) held++;
      else held = 0;
      if (cycle > deadline) begin
        give_up($sformatf("no token of picture %0d waited at the port within %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  task automatic wait_for_tokens_taken(input longint count, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (tokens_taken < count) begin
      @(posedge clk);
      if (cycle > deadline) begin
        give_up($sformatf("token %0d not taken within %0d cycles", count, limit));
        return;
      end
    end
  endtask

  // Returns once an entry of the tag has stood at the port, not taken, for the given cycles,
  // or once it is taken.
  task automatic wait_for_entry_held(input int tag, input int cycles, input int limit);
    longint deadline;
    longint taken;
    int held;
    deadline = cycle + limit;
    taken = entries_taken;
    held = 0;
    while (held < cycles) begin
      @(posedge clk);
      if (mf_valid && int'(mf_data[47:44]) == tag && mf_ready !== 1'b1) held++;
      else held = 0;
      if (mf_valid && int'(mf_data[47:44]) == tag && mf_ready === 1'b1) return;
      if (cycle > deadline) begin
        give_up($sformatf("no entry of picture %0d reached the port within %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(1.7);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // FRAME STORE
  // Read data and write responses return after fixed latencies, and ready follows a pattern of
  // the cycle count alone, so that two engines fed alike see the same frame store.
  logic [127:0] memory [int unsigned];
  int read_latency = 6;
  int write_latency = 4;
  bit ready_bursts = 1'b0;            // arready and awready in short bursts up to 40 cycles apart
  int ready_gap [2] = '{0, 0};
  int ready_run [2] = '{0, 0};

  typedef struct packed {
    logic [31:0] address;
    logic [7:0] length;
    logic [63:0] due;
  } read_burst_t;

  read_burst_t read_queue [$];
  logic [31:0] write_address_queue [$];
  logic [127:0] write_data_queue [$];
  longint response_queue [$];
  int read_beat = 0;

  logic [31:0] read_address_log [$];
  longint read_cycle_log [$];
  int reads_taken = 0;
  logic [31:0] write_address_log [$];
  logic [127:0] write_data_log [$];
  longint write_cycle_log [$];

  function automatic logic [127:0] read_line(int unsigned line);
    if (memory.exists(line)) return memory[line];
    return {hash32(line * 4 + 3), hash32(line * 4 + 2), hash32(line * 4 + 1), hash32(line * 4)};
  endfunction

  function automatic bit burst_ready(int channel);
    int unsigned mixed;
    if (!ready_bursts) return 1'b1;
    if (ready_run[channel] > 0) begin
      ready_run[channel]--;
      return 1'b1;
    end
    if (ready_gap[channel] > 0) begin
      ready_gap[channel]--;
      return 1'b0;
    end
    mixed = hash32(32'(cycle * 2 + channel));
    ready_gap[channel] = 1 + int'(mixed % 40);
    ready_run[channel] = int'((mixed >> 8) % 4);
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    read_burst_t burst;
    if (!rst_n) begin
      read_queue.delete();
      write_address_queue.delete();
      write_data_queue.delete();
      response_queue.delete();
      read_beat = 0;
      fs_arready <= 1'b0;
      fs_rvalid <= 1'b0;
      fs_awready <= 1'b0;
      fs_wready <= 1'b0;
      fs_bvalid <= 1'b0;
    end else begin

      // Read address
      if (fs_arvalid === 1'b1 && fs_arready) begin
        burst.address = fs_araddr;
        burst.length = fs_arlen;
        burst.due = cycle + read_latency;
        read_queue.push_back(burst);
        read_address_log.push_back(fs_araddr);
        read_cycle_log.push_back(cycle);
        reads_taken++;
      end
      fs_arready <= burst_ready(0);

      // Read data
      if (fs_rvalid && fs_rready === 1'b1) begin
        if (read_beat == int'(read_queue[0].length)) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      if (!fs_rvalid || fs_rready === 1'b1) begin
        if (read_queue.size() > 0 && read_queue[0].due <= cycle) begin
          fs_rvalid <= 1'b1;
          fs_rdata <= read_line((read_queue[0].address >> 4) + read_beat);
          fs_rresp <= 2'b00;
          fs_rlast <= (read_beat == int'(read_queue[0].length));
        end else begin
          fs_rvalid <= 1'b0;
        end
      end

      // Write address and data, paired in order
      if (fs_awvalid === 1'b1 && fs_awready) write_address_queue.push_back(fs_awaddr);
      if (fs_wvalid === 1'b1 && fs_wready) write_data_queue.push_back(fs_wdata);
      while (write_address_queue.size() > 0 && write_data_queue.size() > 0) begin
        write_address_log.push_back(write_address_queue[0]);
        write_data_log.push_back(write_data_queue[0]);
        write_cycle_log.push_back(cycle);
        memory[write_address_queue[0] >> 4] = write_data_queue[0];
        void'(write_address_queue.pop_front());
        void'(write_data_queue.pop_front());
        response_queue.push_back(cycle + write_latency);
      end
      fs_awready <= burst_ready(1);
      fs_wready <= 1'b1;

      // Write response
      if (fs_bvalid && fs_bready === 1'b1) void'(response_queue.pop_front());
      if (!fs_bvalid || fs_bready === 1'b1) begin
        if (response_queue.size() > 0 && response_queue[0] <= cycle) begin
          fs_bvalid <= 1'b1;
          fs_bresp <= 2'b00;
        end else begin
          fs_bvalid <= 1'b0;
        end
      end
    end
  end

  // Writes taken in cycles from..to, by address
  function automatic int collect_writes(input longint from, input longint to, ref logic [127:0] lines [logic [31:0]]);
    int count;
    count = 0;
    foreach (write_address_log[index]) begin
      if (write_cycle_log[index] >= from && write_cycle_log[index] <= to) begin
        lines[write_address_log[index]] = write_data_log[index];
        count++;
      end
    end
    return count;
  endfunction

  function automatic void collect_reads(input longint from, input longint to, ref logic [31:0] addresses [$]);
    foreach (read_address_log[index])
      if (read_cycle_log[index] >= from && read_cycle_log[index] <= to) addresses.push_back(read_address_log[index]);
  endfunction

endmodule


module port_rules_tb;
  import port_rules_map::*;

  // CLOCKS
  // The twin engine runs only in the settings runs. Its clocks are set in the same step as the
  // main ones, so both engines see every edge at the same time.
  real clk_period_ns = 8.333;
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic twin_clk = 1'b0;
  logic twin_clk_cfg = 1'b0;
  bit twin_on = 1'b0;

  initial begin
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
      if (twin_on) twin_clk = clk;
    end
  end

  initial begin
    #(3.1);
    forever begin
      #10.0;
      clk_cfg = ~clk_cfg;
      if (twin_on) twin_clk_cfg = clk_cfg;
    end
  end

  port_rules_engine #(.LABEL("engine")) engine (.clk(clk), .clk_cfg(clk_cfg));
  port_rules_engine #(.LABEL("twin")) twin (.clk(twin_clk), .clk_cfg(twin_clk_cfg));

  // RESULTS
  string test_name = "";
  bit verbose = 1'b0;
  int tries = 40;

  task automatic finish_run();
    int failures;
    failures = engine.failures + twin.failures;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed, the first: %s", test_name, failures,
               (engine.failures > 0) ? engine.first_failure : twin.first_failure);
    end
    $finish;
  endtask

  initial begin
    @(engine.gave_up or twin.gave_up);
    finish_run();
  end

  function automatic void fail(string message);
    engine.fail(message);
  endfunction

  task automatic check_release(input int index, input int tag, input int concealed, input bit dropped);
    logic [31:0] data;
    if (index >= engine.release_data.size()) begin
      fail($sformatf("release %0d of picture %0d was not taken", index, tag));
      return;
    end
    data = engine.release_data[index];
    if (int'(data[3:0]) != tag || int'(data[27:16]) != concealed || data[31] != dropped)
      fail($sformatf("release token 0x%08h for picture %0d, expected concealed %0d and dropped %0d",
                     data, tag, concealed, dropped));
  endtask

  // RESETS
  task automatic power_up();
    engine.rst_n = 1'b0;
    engine.rst_cfg_n = 1'b0;
    twin.rst_n = 1'b0;
    twin.rst_cfg_n = 1'b0;
    repeat (8) @(posedge clk);
    #(clk_period_ns * 0.3);
    engine.rst_n = 1'b1;
    twin.rst_n = 1'b1;
    @(posedge clk_cfg);
    #(3.0);
    engine.rst_cfg_n = 1'b1;
    twin.rst_cfg_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  // PICTURES AHEAD OF THE HEAD
  // Picture 10 is a first picture. 11 and 12 are lost, 13 is whole, and the entries of 13 follow
  // those of 10 while 10 waits for the display, or with at_head set once 12 was released.
  task automatic run_entries_ahead_first(input bit at_head);
    engine.configure(2, 2);
    engine.register_write(CONTROL_ADDRESS, 32'd1);
    engine.order_checks = 1'b1;
    engine.picture_order = '{10, 11, 12, 13, 14};
    engine.rel_mode = READY_HELD;

    engine.send_token(COMPLETION, 10, 0, 3);
    engine.send_token(PICTURE_END, 10, 0, 0);
    engine.send_token(LOSS, 11, 0, 3);
    engine.send_token(PICTURE_END, 11, 0, 0);
    engine.send_token(LOSS, 12, 0, 3);
    engine.send_token(PICTURE_END, 12, 0, 0);
    engine.send_token(COMPLETION, 13, 0, 3);
    engine.send_token(PICTURE_END, 13, 0, 0);
    engine.send_entries(10, 0, 3, 1'b1, 1'b0);
    if (at_head) begin
      engine.rel_mode = READY_PAUSES;
      engine.wait_for_releases(3, 20000);
      engine.send_entries(13, 0, 3, 1'b1, 1'b0);
    end else begin
      engine.send_entries(13, 0, 3, 1'b1, 1'b0);
      engine.wait_for_entry_held(13, 100, 2000);
      if (engine.releases_taken != 0) fail("picture 10 was released before the entries of 13 came");
      engine.rel_mode = READY_PAUSES;
    end
    engine.wait_for_releases(4, 20000);

    // One more picture, to see the engine still takes tokens and entries
    engine.send_token(COMPLETION, 14, 0, 3);
    engine.send_token(PICTURE_END, 14, 0, 0);
    engine.send_entries(14, 0, 3, 1'b1, 1'b0);
    engine.wait_for_releases(5, 5000);

    check_release(0, 10, 0, 1'b0);
    check_release(1, 11, 4, 1'b0);
    check_release(2, 12, 4, 1'b0);
    check_release(3, 13, 0, 1'b0);
    check_release(4, 14, 0, 1'b0);
    engine.register_check(PICTURES_RELEASED_ADDRESS, 5, "PICTURES_RELEASED");
    engine.register_check(ENTRIES_DISCARDED_ADDRESS, 0, "ENTRIES_DISCARDED");
    engine.register_check(ENTRIES_IGNORED_ADDRESS, 0, "ENTRIES_IGNORED");
    engine.register_check(TOKENS_DROPPED_ADDRESS, 0, "TOKENS_DROPPED");
  endtask

  // Picture 1 follows the first picture 0 and waits for the display. 2 and 3 are lost, and the
  // link then jumps to picture 14 (a tag error), whose entries follow those of 1.
  task automatic run_entries_ahead_tag_error();
    engine.configure(2, 2);
    engine.register_write(CONTROL_ADDRESS, 32'd1);
    engine.order_checks = 1'b1;
    engine.picture_order = '{0, 1, 2, 3, 14, 15};

    engine.send_token(COMPLETION, 0, 0, 3);
    engine.send_token(PICTURE_END, 0, 0, 0);
    engine.send_entries(0, 0, 3, 1'b1, 1'b0);
    engine.wait_for_releases(1, 2000);

    engine.rel_mode = READY_HELD;
    engine.send_token(COMPLETION, 1, 0, 3);
    engine.send_token(PICTURE_END, 1, 0, 0);
    engine.send_token(LOSS, 2, 0, 3);
    engine.send_token(PICTURE_END, 2, 0, 0);
    engine.send_token(LOSS, 3, 0, 3);
    engine.send_token(PICTURE_END, 3, 0, 0);
    engine.send_token(COMPLETION, 14, 0, 3);
    engine.send_token(PICTURE_END, 14, 0, 0);
    engine.send_entries(1, 0, 3, 1'b0, 1'b0);
    engine.send_entries(14, 0, 3, 1'b0, 1'b0);

    engine.wait_for_entry_held(14, 100, 2000);
    if (engine.releases_taken != 1) fail("picture 1 was released before the entries of 14 came");
    engine.rel_mode = READY_PAUSES;
    engine.wait_for_releases(5, 20000);

    engine.send_token(COMPLETION, 15, 0, 3);
    engine.send_token(PICTURE_END, 15, 0, 0);
    engine.send_entries(15, 0, 3, 1'b0, 1'b0);
    engine.wait_for_releases(6, 5000);

    check_release(1, 1, 0, 1'b0);
    check_release(2, 2, 4, 1'b0);
    check_release(3, 3, 4, 1'b0);
    check_release(4, 14, 0, 1'b0);
    check_release(5, 15, 0, 1'b0);
    engine.register_check(PICTURES_RELEASED_ADDRESS, 6, "PICTURES_RELEASED");
    engine.register_check(TAG_ERRORS_ADDRESS, 1, "TAG_ERRORS");
    engine.register_check(ENTRIES_DISCARDED_ADDRESS, 0, "ENTRIES_DISCARDED");
    engine.register_check(ENTRIES_IGNORED_ADDRESS, 0, "ENTRIES_IGNORED");
  endtask

  // Picture 5 is released. A tag error restarts at picture 0 (5 + 11), which loses its macroblock
  // 3, and 1 to 4 are lost. Picture 5 comes back as the sixth picture, and its entries follow
  // those of 0 while 0 waits for the display, or with at_head set once 4 was released.
  task automatic run_entries_ahead_released_tag(input bit at_head);
    engine.configure(2, 2);
    engine.register_write(CONTROL_ADDRESS, 32'd1);
    engine.order_checks = 1'b1;
    engine.picture_order = '{5, 0, 1, 2, 3, 4, 5};

    engine.send_token(COMPLETION, 5, 0, 3);
    engine.send_token(PICTURE_END, 5, 0, 0);
    engine.send_entries(5, 0, 3, 1'b1, 1'b0);
    engine.wait_for_releases(1, 2000);

    engine.rel_mode = READY_HELD;
    engine.send_token(COMPLETION, 0, 0, 2);
    engine.send_token(LOSS, 0, 3, 3);
    engine.send_token(PICTURE_END, 0, 0, 0);
    for (int tag = 1; tag <= 4; tag++) begin
      engine.send_token(LOSS, tag, 0, 3);
      engine.send_token(PICTURE_END, tag, 0, 0);
    end
    engine.send_token(COMPLETION, 5, 0, 3);
    engine.send_token(PICTURE_END, 5, 0, 0);
    engine.send_entries(0, 0, 2, 1'b1, 1'b0);
    if (at_head) begin
      engine.rel_mode = READY_ALWAYS;
      engine.wait_for_releases(6, 20000);
      engine.send_entries(5, 0, 3, 1'b1, 1'b0);
    end else begin
      engine.send_entries(5, 0, 3, 1'b1, 1'b0);
      engine.wait_for_entry_held(5, 100, 2000);
      if (engine.releases_taken != 1) fail("picture 0 was released before the entries of the second 5 came");
      engine.rel_mode = READY_ALWAYS;
    end
    engine.wait_for_releases(7, 20000);

    check_release(1, 0, 1, 1'b0);
    for (int tag = 1; tag <= 4; tag++) check_release(1 + tag, tag, 4, 1'b0);
    check_release(6, 5, 0, 1'b0);
    engine.register_check(PICTURES_RELEASED_ADDRESS, 7, "PICTURES_RELEASED");
    engine.register_check(TAG_ERRORS_ADDRESS, 1, "TAG_ERRORS");
    engine.register_check(ENTRIES_DISCARDED_ADDRESS, 0, "ENTRIES_DISCARDED");
    engine.register_check(ENTRIES_IGNORED_ADDRESS, 0, "ENTRIES_IGNORED");
  endtask

  // Picture 3 is released, 4 is whole and waits for the display, 5 to 2 (fourteen) are lost, and
  // 3 comes back sixteen pictures on with its entries right behind those of 4.
  task automatic run_entries_ahead_lost_fourteen();
    engine.configure(2, 2);
    engine.register_write(CONTROL_ADDRESS, 32'd1);
    engine.order_checks = 1'b1;
    engine.picture_order.delete();
    for (int picture = 0; picture <= 16; picture++) engine.picture_order.push_back((3 + picture) % 16);

    engine.send_token(COMPLETION, 3, 0, 3);
    engine.send_token(PICTURE_END, 3, 0, 0);
    engine.send_entries(3, 0, 3, 1'b1, 1'b0);
    engine.wait_for_releases(1, 2000);

    engine.rel_mode = READY_HELD;
    engine.send_token(COMPLETION, 4, 0, 3);
    engine.send_token(PICTURE_END, 4, 0, 0);
    for (int picture = 2; picture <= 15; picture++) begin
      engine.send_token(LOSS, (3 + picture) % 16, 0, 3);
      engine.send_token(PICTURE_END, (3 + picture) % 16, 0, 0);
    end
    engine.send_token(COMPLETION, 3, 0, 3);
    engine.send_token(PICTURE_END, 3, 0, 0);
    engine.send_entries(4, 0, 3, 1'b1, 1'b0);
    engine.send_entries(3, 0, 3, 1'b1, 1'b0);
    engine.wait_for_entry_held(3, 100, 2000);
    if (engine.releases_taken != 1) fail("picture 4 was released before the entries of the second 3 came");
    engine.rel_mode = READY_ALWAYS;
    engine.wait_for_releases(17, 40000);

    check_release(1, 4, 0, 1'b0);
    for (int picture = 2; picture <= 15; picture++) check_release(picture, (3 + picture) % 16, 4, 1'b0);
    check_release(16, 3, 0, 1'b0);
    engine.register_check(PICTURES_RELEASED_ADDRESS, 17, "PICTURES_RELEASED");
    engine.register_check(TAG_ERRORS_ADDRESS, 0, "TAG_ERRORS");
    engine.register_check(ENTRIES_DISCARDED_ADDRESS, 0, "ENTRIES_DISCARDED");
    engine.register_check(ENTRIES_IGNORED_ADDRESS, 0, "ENTRIES_IGNORED");
  endtask

  // The core offers entries of picture 4, which the engine never opened, when rst_n comes, and
  // drops them with the reset. The first picture after the reset has tag 3, and 4 follows.
  task automatic run_entries_across_reset();
    engine.configure(2, 2);
    engine.register_write(CONTROL_ADDRESS, 32'd1);
    engine.order_checks = 1'b1;
    engine.picture_order = '{2, 3};

    engine.send_token(COMPLETION, 2, 0, 3);
    engine.send_token(PICTURE_END, 2, 0, 0);
    engine.send_token(COMPLETION, 3, 0, 3);
    engine.send_token(PICTURE_END, 3, 0, 0);
    engine.send_entries(2, 0, 3, 1'b1, 1'b0);
    engine.send_entries(3, 0, 3, 1'b1, 1'b0);
    engine.wait_for_releases(2, 2000);

    engine.send_entries(4, 0, 3, 1'b1, 1'b1);
    engine.wait_for_entry_held(4, 50, 500);
    engine.core_reset(10);
    if (engine.discards_taken != 0) fail("an entry of picture 4 was taken before the reset");
    if (engine.mf_valid) fail("an entry from before the reset still stands at the port");

    engine.picture_order = '{3, 4};
    engine.configure(2, 2);
    engine.register_write(CONTROL_ADDRESS, 32'd1);
    engine.send_token(COMPLETION, 3, 0, 3);
    engine.send_token(PICTURE_END, 3, 0, 0);
    engine.send_entries(3, 0, 3, 1'b1, 1'b0);
    engine.wait_for_releases(3, 5000);

    engine.send_token(COMPLETION, 4, 0, 3);
    engine.send_token(PICTURE_END, 4, 0, 0);
    engine.send_entries(4, 0, 3, 1'b1, 1'b0);
    engine.wait_for_releases(4, 5000);

    if (engine.discards_taken != 0) fail($sformatf("%0d entries from before the reset were taken", engine.discards_taken));
    check_release(2, 3, 0, 1'b0);
    check_release(3, 4, 0, 1'b0);
    engine.register_check(PICTURES_RELEASED_ADDRESS, 2, "PICTURES_RELEASED");
    engine.register_check(ENTRIES_DISCARDED_ADDRESS, 0, "ENTRIES_DISCARDED");
    engine.register_check(ENTRIES_IGNORED_ADDRESS, 0, "ENTRIES_IGNORED");
  endtask

  // Picture 6 has taken its completion 0-3 when rst_n comes, and the core still holds its four
  // entries. The first picture after the reset has tag 6 too, with macroblocks 0 and 1 decoded
  // inter and 2 and 3 lost. Picture 7 predicts macroblocks 0 and 1 from those of 6.
  task automatic run_entries_reset_first_tag();
    logic [31:0] expected [2] = '{32'h2002_0046, 32'h0000_0027};
    engine.configure(2, 2);
    engine.register_write(CONTROL_ADDRESS, 32'd1);
    engine.order_checks = 1'b1;
    engine.picture_order = '{6};

    engine.delivery_paused = 1'b1;
    engine.send_token(COMPLETION, 6, 0, 3);
    engine.send_entries(6, 0, 3, 1'b1, 1'b1);
    engine.wait_for_tokens_taken(1, 2000);
    engine.wait_cycles(50);
    engine.core_reset(4);
    engine.delivery_paused = 1'b0;

    engine.picture_order = '{6, 7};
    engine.configure(2, 2);
    engine.register_write(CONTROL_ADDRESS, 32'd1);
    engine.send_token(COMPLETION, 6, 0, 1);
    engine.send_token(LOSS, 6, 2, 3);
    engine.send_token(PICTURE_END, 6, 0, 0);
    engine.send_inter_entry(6, 0, 8, 8);
    engine.send_inter_entry(6, 1, 8, 8);
    engine.wait_for_releases(1, 5000);

    engine.send_token(COMPLETION, 7, 0, 3);
    engine.send_token(PICTURE_END, 7, 0, 0);
    engine.send_inter_entry(7, 0, 0, 0);
    engine.send_inter_entry(7, 1, 0, 0);
    engine.send_entries(7, 2, 3, 1'b1, 1'b0);
    engine.wait_for_releases(2, 5000);

    if (engine.discards_taken != 0) fail($sformatf("%0d entries from before the reset were taken", engine.discards_taken));
    foreach (expected[index])
      if (engine.release_data[index] !== expected[index])
        fail($sformatf("picture %0d released as 0x%08h, expected 0x%08h", 6 + index, engine.release_data[index],
                       expected[index]));
    engine.register_check(PICTURES_RELEASED_ADDRESS, 2, "PICTURES_RELEASED");
    engine.register_check(ENTRIES_DISCARDED_ADDRESS, 0, "ENTRIES_DISCARDED");
    engine.register_check(ENTRIES_IGNORED_ADDRESS, 0, "ENTRIES_IGNORED");
  endtask

  // SETTINGS BETWEEN PICTURES
  typedef struct {
    int width;
    int height;
    int stride;
    logic [31:0] luma [4];
    logic [31:0] chroma [4];
  } settings_t;

  function automatic settings_t default_settings(int width, int height);
    settings_t settings;
    settings.width = width;
    settings.height = height;
    settings.stride = 16 * width + 48;
    for (int buffer = 0; buffer < 4; buffer++) begin
      settings.luma[buffer] = default_luma_base(buffer);
      settings.chroma[buffer] = default_chroma_base(buffer);
    end
    return settings;
  endfunction

  // Lines that the concealment of macroblocks first to last of a picture writes
  function automatic void expected_lines(input settings_t settings, input int tag, input int first, input int last,
                                         ref bit lines [logic [31:0]]);
    int column;
    int row;
    logic [31:0] luma;
    logic [31:0] chroma;
    luma = settings.luma[tag % 4];
    chroma = settings.chroma[tag % 4];
    for (int block = first; block <= last; block++) begin
      column = block % settings.width;
      row = block / settings.width;
      for (int line = 0; line < 16; line++) lines[luma + 32'((16 * row + line) * settings.stride + 16 * column)] = 1'b1;
      for (int line = 0; line < 8; line++) lines[chroma + 32'((8 * row + line) * settings.stride + 16 * column)] = 1'b1;
    end
  endfunction

  function automatic void check_lines(input string what, input int count, ref logic [127:0] written [logic [31:0]],
                                      ref bit expected [logic [31:0]]);
    int strays;
    int missing;
    logic [31:0] first_stray;
    strays = 0;
    missing = 0;
    foreach (written[address]) begin
      if (!expected.exists(address)) begin
        if (strays == 0) first_stray = address;
        strays++;
      end
    end
    foreach (expected[address]) if (!written.exists(address)) missing++;
    if (strays > 0 || missing > 0 || count != expected.num())
      fail($sformatf("%s: %0d writes, %0d lines expected, %0d not written, %0d outside them%s", what, count,
                     expected.num(), missing, strays, (strays > 0) ? $sformatf(" (the first at 0x%08h)", first_stray) : ""));
  endfunction

  // Every read must lie in the luma or chroma plane of the reference buffer.
  function automatic void check_reads(input string what, input settings_t settings, input int reference,
                                      ref logic [31:0] addresses [$]);
    logic [31:0] luma;
    logic [31:0] chroma;
    int luma_reads;
    int chroma_reads;
    int strays;
    logic [31:0] first_stray;
    luma = settings.luma[reference % 4];
    chroma = settings.chroma[reference % 4];
    luma_reads = 0;
    chroma_reads = 0;
    strays = 0;
    foreach (addresses[index]) begin
      if (addresses[index] >= luma && addresses[index] < luma + 32'(16 * settings.height * settings.stride)) begin
        luma_reads++;
      end else if (addresses[index] >= chroma && addresses[index] < chroma + 32'(8 * settings.height * settings.stride)) begin
        chroma_reads++;
      end else begin
        if (strays == 0) first_stray = addresses[index];
        strays++;
      end
    end
    if (strays > 0 || luma_reads == 0 || chroma_reads == 0)
      fail($sformatf("%s: %0d luma reads, %0d chroma reads and %0d outside both planes of buffer %0d%s", what,
                     luma_reads, chroma_reads, strays, reference % 4,
                     (strays > 0) ? $sformatf(" (the first at 0x%08h)", first_stray) : ""));
  endfunction

  // Picture 5 is whole, picture 6 misses macroblocks 2 to 11. After the engine's fourth read
  // address for 6, or after 6 was released, one setting is written to the engine and not to
  // its twin. Picture 7 is lost.
  task automatic run_settings(input string which, input bit after_release);
    settings_t old_settings;
    settings_t new_settings;
    logic [15:0] address;
    logic [31:0] value;
    logic [127:0] engine_lines [logic [31:0]];
    logic [127:0] twin_lines [logic [31:0]];
    logic [127:0] engine_later [logic [31:0]];
    logic [127:0] twin_later [logic [31:0]];
    bit expected [logic [31:0]];
    logic [31:0] engine_reads [$];
    logic [31:0] twin_reads [$];
    int engine_count;
    int twin_count;
    int differing;

    old_settings = default_settings(4, 3);
    new_settings = old_settings;
    case (which)
      "stride": begin
        address = STRIDE_ADDRESS;
        value = 32'h100;
        new_settings.stride = 'h100;
      end
      "luma_base": begin
        address = LUMA_BASE_ADDRESS + 16'h8;
        value = old_settings.luma[2] + 32'h0010_0000;
        new_settings.luma[2] = value;
      end
      "chroma_base": begin
        address = CHROMA_BASE_ADDRESS + 16'h8;
        value = old_settings.chroma[2] + 32'h0008_0000;
        new_settings.chroma[2] = value;
      end
      "pic_width": begin
        address = PIC_SIZE_ADDRESS;
        value = 32'h0303;
        new_settings.width = 3;
        new_settings.height = 3;
      end
      default: begin
        address = PIC_SIZE_ADDRESS;
        value = 32'h0101;
        new_settings.width = 1;
        new_settings.height = 1;
      end
    endcase

    fork
      engine.configure(4, 3);
      twin.configure(4, 3);
    join
    fork
      engine.register_write(CONTROL_ADDRESS, 32'd1);
      twin.register_write(CONTROL_ADDRESS, 32'd1);
    join

    @(negedge clk);
    engine.send_token(COMPLETION, 5, 0, 11);
    engine.send_token(PICTURE_END, 5, 0, 0);
    engine.send_entries(5, 0, 11, 1'b0, 1'b0);
    twin.send_token(COMPLETION, 5, 0, 11);
    twin.send_token(PICTURE_END, 5, 0, 0);
    twin.send_entries(5, 0, 11, 1'b0, 1'b0);
    engine.wait_for_releases(1, 2000);
    twin.wait_for_releases(1, 2000);

    // The entries of 6 come after the write, so that the store and the map take them under it.
    @(negedge clk);
    engine.send_token(COMPLETION, 6, 0, 1);
    engine.send_token(PICTURE_END, 6, 0, 0);
    twin.send_token(COMPLETION, 6, 0, 1);
    twin.send_token(PICTURE_END, 6, 0, 0);
    if (after_release) begin
      @(negedge clk);
      engine.send_entries(6, 0, 1, 1'b0, 1'b0);
      twin.send_entries(6, 0, 1, 1'b0, 1'b0);
      engine.wait_for_releases(2, 40000);
      twin.wait_for_releases(2, 40000);
    end
    wait (engine.reads_taken >= 4);
    engine.register_write(address, value);
    $display("%s written with 0x%08h at cycle %0d, after %0d read addresses and %0d writes of picture 6",
             which, value, engine.cycle, engine.reads_taken, engine.write_address_log.size());
    if (engine.releases_taken != (after_release ? 2 : 1))
      fail("picture 6 was released before the setting was written");
    if (!after_release) begin
      @(negedge clk);
      engine.send_entries(6, 0, 1, 1'b0, 1'b0);
      twin.send_entries(6, 0, 1, 1'b0, 1'b0);
    end

    @(negedge clk);
    engine.send_token(LOSS, 7, 0, 0);
    engine.send_token(PICTURE_END, 7, 0, 0);
    twin.send_token(LOSS, 7, 0, 0);
    twin.send_token(PICTURE_END, 7, 0, 0);
    engine.wait_for_releases(3, 40000);
    twin.wait_for_releases(3, 40000);
    if (engine.releases_taken < 3 || twin.releases_taken < 3) return;

    // Picture 6 as it opened, and alike in both engines
    engine_count = engine.collect_writes(0, engine.release_cycle[1], engine_lines);
    twin_count = twin.collect_writes(0, twin.release_cycle[1], twin_lines);
    expected_lines(old_settings, 6, 2, 11, expected);
    check_lines("engine, picture 6", engine_count, engine_lines, expected);
    check_lines("twin, picture 6", twin_count, twin_lines, expected);
    differing = 0;
    foreach (engine_lines[line]) begin
      if (!twin_lines.exists(line)) continue;
      if (twin_lines[line] !== engine_lines[line]) begin
        if (differing == 0)
          fail($sformatf("picture 6 line 0x%08h is %032h in the engine, %032h in its twin", line, engine_lines[line],
                         twin_lines[line]));
        differing++;
      end
    end
    if (differing > 0) $display("%0d lines of picture 6 differ between the engines", differing);
    engine.collect_reads(0, engine.release_cycle[1], engine_reads);
    twin.collect_reads(0, twin.release_cycle[1], twin_reads);
    differing = (engine_reads.size() == twin_reads.size()) ? 0 : 1;
    foreach (engine_reads[index]) if (index < twin_reads.size() && engine_reads[index] != twin_reads[index]) differing++;
    if (differing > 0)
      fail($sformatf("picture 6: the engine read %0d addresses and its twin %0d, not alike", engine_reads.size(),
                     twin_reads.size()));
    check_reads("engine, picture 6", old_settings, 5, engine_reads);

    check_release(1, 6, 10, 1'b0);
    if (engine.release_data[1] !== twin.release_data[1])
      fail($sformatf("picture 6 released as 0x%08h by the engine, 0x%08h by its twin", engine.release_data[1],
                     twin.release_data[1]));

    // Picture 7 with the new setting in the engine and the old one in its twin
    expected.delete();
    expected_lines(new_settings, 7, 0, new_settings.width * new_settings.height - 1, expected);
    engine_count = engine.collect_writes(engine.release_cycle[1] + 1, engine.release_cycle[2], engine_later);
    check_lines("engine, picture 7", engine_count, engine_later, expected);
    expected.delete();
    expected_lines(old_settings, 7, 0, 11, expected);
    twin_count = twin.collect_writes(twin.release_cycle[1] + 1, twin.release_cycle[2], twin_later);
    check_lines("twin, picture 7", twin_count, twin_later, expected);
    if (which != "pic_size") begin
      engine_reads.delete();
      twin_reads.delete();
      engine.collect_reads(engine.release_cycle[1] + 1, engine.release_cycle[2], engine_reads);
      twin.collect_reads(twin.release_cycle[1] + 1, twin.release_cycle[2], twin_reads);
      check_reads("engine, picture 7", new_settings, 6, engine_reads);
      check_reads("twin, picture 7", old_settings, 6, twin_reads);
    end
    if (int'(engine.release_data[2][27:16]) != new_settings.width * new_settings.height)
      fail($sformatf("engine: picture 7 released as 0x%08h, expected %0d concealed", engine.release_data[2],
                     new_settings.width * new_settings.height));
    if (int'(twin.release_data[2][27:16]) != 12)
      fail($sformatf("twin: picture 7 released as 0x%08h, expected 12 concealed", twin.release_data[2]));

    // Where the new setting leaves the geometry alone, picture 7 must come out alike in both.
    // With three columns, macroblocks 0 and 1 have the same neighbourhood in picture 6 as with
    // four, so their pixels show whether 6's field was written back as 6 opened.
    if (which != "pic_size" && which != "pic_width") begin
      if (engine.release_data[2] !== twin.release_data[2])
        fail($sformatf("picture 7 released as 0x%08h by the engine, 0x%08h by its twin", engine.release_data[2],
                       twin.release_data[2]));
    end
    engine.register_check(ENTRIES_DISCARDED_ADDRESS, 0, "engine: ENTRIES_DISCARDED");
    twin.register_check(ENTRIES_DISCARDED_ADDRESS, 0, "twin: ENTRIES_DISCARDED");
    if (which == "pic_width") begin
      expected.delete();
      expected_lines(new_settings, 7, 0, 1, expected);
      differing = 0;
      foreach (expected[line]) begin
        if (!engine_later.exists(line) || !twin_later.exists(line)) differing++;
        else if (engine_later[line] !== twin_later[line]) differing++;
      end
      if (differing > 0)
        fail($sformatf("%0d lines of macroblocks 0 and 1 of picture 7 differ between the engines", differing));
    end
  endtask

  // Pictures 0 and 1 are whole at 4 x 3, and 0 is held unreleased by its entries. The first
  // token of 2, completion 0-7, waits for a slot while PIC_SIZE is written with 0x0202, or with
  // before_token set comes after the write. Either way 2 opens at 2 x 2, so the token is
  // malformed, and 2 starts with its completion 0-3. Picture 3 follows.
  task automatic run_settings_size_waiting(input bit before_token);
    logic [31:0] expected [4] = '{32'h2000_0000, 32'h0000_0001, 32'h0000_0002, 32'h0000_0003};
    longint tokens;
    engine.configure(4, 3);
    engine.register_write(CONTROL_ADDRESS, 32'd1);
    engine.order_checks = 1'b1;
    engine.picture_order = '{0, 1, 2, 3};

    for (int tag = 0; tag <= 1; tag++) begin
      engine.send_token(COMPLETION, tag, 0, 11);
      engine.send_token(PICTURE_END, tag, 0, 0);
    end
    tokens = engine.tokens_taken;
    if (before_token) begin
      engine.wait_for_tokens_taken(tokens + 4, 2000);
      engine.register_write(PIC_SIZE_ADDRESS, 32'h0202);
      engine.wait_cycles(20);
      engine.send_token(COMPLETION, 2, 0, 7);
    end else begin
      engine.send_token(COMPLETION, 2, 0, 7);
      engine.wait_for_token_held(2, 50, 2000);
      engine.register_write(PIC_SIZE_ADDRESS, 32'h0202);
      engine.wait_cycles(20);
      if (engine.tokens_taken != tokens + 4) fail("the first token of picture 2 did not wait for a slot");
    end
    $display("PIC_SIZE written at cycle %0d, %0d tokens taken", engine.cycle, engine.tokens_taken - tokens);

    engine.send_entries(0, 0, 11, 1'b1, 1'b0);
    engine.send_entries(1, 0, 11, 1'b1, 1'b0);
    engine.send_token(COMPLETION, 2, 0, 3);
    engine.send_token(PICTURE_END, 2, 0, 0);
    engine.send_entries(2, 0, 3, 1'b1, 1'b0);
    engine.send_token(COMPLETION, 3, 0, 3);
    engine.send_token(PICTURE_END, 3, 0, 0);
    engine.send_entries(3, 0, 3, 1'b1, 1'b0);
    engine.wait_for_releases(4, 10000);

    foreach (expected[index])
      if (engine.release_data[index] !== expected[index])
        fail($sformatf("picture %0d released as 0x%08h, expected 0x%08h", index, engine.release_data[index],
                       expected[index]));
    engine.register_check(FORMAT_ERRORS_ADDRESS, 1, "FORMAT_ERRORS");
    engine.register_check(TOKENS_DROPPED_ADDRESS, 0, "TOKENS_DROPPED");
    engine.register_check(PICTURES_RELEASED_ADDRESS, 4, "PICTURES_RELEASED");
    engine.register_check(ENTRIES_DISCARDED_ADDRESS, 0, "ENTRIES_DISCARDED");
  endtask

  // START PULSES
  task automatic deadline_settings(input int display_delay);
    engine.configure(2, 2);
    engine.register_write(DISPLAY_DELAY_ADDRESS, 32'(display_delay));
    engine.register_write(ROW_TIME_ADDRESS, 32'd0);
    engine.register_write(LEAD_ADDRESS, 32'd5120);
    engine.register_write(CONTROL_ADDRESS, 32'd1);
  endtask

  // Macroblock 0, then 1 to 3 and the end 300 cycles after the picture opened. With pulse set,
  // the start pulse of the picture comes while it is open.
  task automatic paced_picture(input int tag, input bit pulse);
    longint tokens;
    longint releases;
    longint opened;
    tokens = engine.tokens_taken;
    releases = engine.releases_taken;
    @(negedge clk);
    engine.send_token(COMPLETION, tag, 0, 0);
    engine.send_entries(tag, 0, 0, 1'b1, 1'b0);
    engine.wait_for_tokens_taken(tokens + 1, 2000);
    opened = engine.cycle;
    if (pulse) begin
      engine.wait_cycles(10);
      engine.display_start(tag);
    end
    engine.wait_until(opened + 300);
    engine.send_token(COMPLETION, tag, 1, 3);
    engine.send_token(PICTURE_END, tag, 0, 0);
    engine.send_entries(tag, 1, 3, 1'b1, 1'b0);
    engine.wait_for_releases(releases + 1, 3000);
  endtask

  // Picture 7 and the sixteen after it, the first 7 (or none) with a start pulse while it is
  // open. With late set the pulse of 7 comes 2,000 cycles after 7 was released.
  // A late pulse comes 2,000 cycles after the first 7 was released, or, with behind set, once
  // that many pictures from 7 on were released, so that it lies at most that many tags behind.
  task automatic run_pulse_kept(input bit late, input int behind = 0);
    bit pulse_sent;
    deadline_settings(6220);
    pulse_sent = 1'b0;
    if (late) begin
      fork
        begin
          wait (engine.releases_taken >= 1);
          if (behind > 0) wait (engine.releases_taken >= behind);
          else engine.wait_until(engine.release_cycle[0] + 2000);
          engine.display_start(7);
          $display("start pulse of picture 7 at cycle %0d, %0d pictures released", engine.cycle, engine.releases_taken);
          pulse_sent = 1'b1;
        end
      join_none
    end
    for (int picture = 0; picture <= 16; picture++) begin
      if (picture == 16 && !pulse_sent && late) fail("the start pulse of picture 7 did not come before its next turn");
      paced_picture((7 + picture) % 16, picture == 0 && !late);
    end

    if (engine.release_data[0] !== 32'h2000_0007) fail($sformatf("picture 7 released as 0x%08h", engine.release_data[0]));
    for (int picture = 1; picture < 16; picture++)
      if (engine.release_data[picture] !== 32'((7 + picture) % 16))
        fail($sformatf("picture %0d released as 0x%08h", (7 + picture) % 16, engine.release_data[picture]));
    $display("picture 7 sixteen pictures on released as 0x%08h", engine.release_data[16]);
    if (engine.release_data[16] !== 32'h0000_0007)
      fail($sformatf("picture 7 sixteen pictures on released as 0x%08h, expected 0x00000007", engine.release_data[16]));
    engine.register_check(TOKENS_DROPPED_ADDRESS, 0, "TOKENS_DROPPED");
    engine.register_check(DEADLINE_ROWS_ADDRESS, 0, "DEADLINE_ROWS");
    engine.register_check(LATE_CONCEALS_ADDRESS, 0, "LATE_CONCEALS");
    engine.register_check(PICTURES_RELEASED_ADDRESS, 17, "PICTURES_RELEASED");
  endtask

  // The pulse of picture 8 comes while 7 is open. Rows of 8 must fall due when 8 opens, so its
  // second token, 1,700 cycles after the pulse, lies below the frontier.
  task automatic run_pulse_before_open();
    longint pulse;
    longint tokens;
    deadline_settings(5120 + 1500);
    tokens = engine.tokens_taken;
    engine.send_token(COMPLETION, 7, 0, 0);
    engine.send_entries(7, 0, 0, 1'b1, 1'b0);
    engine.wait_for_tokens_taken(tokens + 1, 2000);
    engine.wait_cycles(10);
    engine.display_start(8);
    pulse = engine.cycle;
    engine.wait_cycles(300);
    engine.send_token(COMPLETION, 7, 1, 3);
    engine.send_token(PICTURE_END, 7, 0, 0);
    engine.send_entries(7, 1, 3, 1'b1, 1'b0);
    engine.wait_for_releases(1, 3000);

    engine.send_token(COMPLETION, 8, 0, 0);
    engine.send_entries(8, 0, 0, 1'b1, 1'b0);
    engine.wait_until(pulse + 1700);
    engine.send_token(COMPLETION, 8, 1, 3);
    engine.send_token(PICTURE_END, 8, 0, 0);
    engine.send_entries(8, 1, 3, 1'b1, 1'b0);
    engine.wait_for_releases(2, 5000);

    check_release(1, 8, 3, 1'b1);
    engine.register_check(TOKENS_DROPPED_ADDRESS, 1, "TOKENS_DROPPED");
    engine.register_check(DEADLINE_ROWS_ADDRESS, 1, "DEADLINE_ROWS");
  endtask

  // The start pulse of picture 13 comes after the reset, before any token, and 13 opens as the
  // first picture 100 cycles later. 13 lies 13 tags ahead of the reset's last tag, so only the
  // rule that keeps every pulse before the first opening holds it. Row 1 must be declared 1,500
  // cycles after the pulse, below the token of macroblocks 1 to 3 at 1,700 cycles.
  task automatic run_pulse_before_first();
    longint pulse;
    logic [31:0] rows;
    logic [31:0] dropped;
    deadline_settings(5120 + 1500);
    engine.display_start(13);
    pulse = engine.cycle;
    engine.wait_until(pulse + 100);
    engine.send_token(COMPLETION, 13, 0, 0);
    engine.send_entries(13, 0, 0, 1'b1, 1'b0);
    engine.wait_until(pulse + 1700);
    engine.send_token(COMPLETION, 13, 1, 3);
    engine.send_token(PICTURE_END, 13, 0, 0);
    engine.send_entries(13, 1, 3, 1'b1, 1'b0);
    engine.wait_for_releases(1, 5000);

    engine.register_read(DEADLINE_ROWS_ADDRESS, rows);
    engine.register_read(TOKENS_DROPPED_ADDRESS, dropped);
    $display("first picture 13 after its early start pulse: DEADLINE_ROWS %0d, TOKENS_DROPPED %0d, released as 0x%08h",
             rows, dropped, engine.release_data[0]);
    check_release(0, 13, 3, 1'b1);
    if (rows !== 1) fail($sformatf("DEADLINE_ROWS reads %0d, expected 1", rows));
    if (dropped !== 1) fail($sformatf("TOKENS_DROPPED reads %0d, expected 1", dropped));
  endtask

  // Two pulses of picture 8, 2,500 cycles apart, before 8 opens. With the newer pulse row 1 is
  // declared 1,000 cycles after it: the token of macroblock 1 at 300 cycles is kept, that of 2
  // and 3 at 1,400 cycles is dropped. The older pulse would drop both, no pulse neither.
  task automatic run_pulse_newer();
    longint pulse;
    deadline_settings(5120 + 1000);
    engine.send_token(COMPLETION, 7, 0, 3);
    engine.send_token(PICTURE_END, 7, 0, 0);
    engine.send_entries(7, 0, 3, 1'b1, 1'b0);
    engine.wait_for_releases(1, 2000);

    engine.display_start(8);
    engine.wait_cycles(2500);
    engine.display_start(8);
    pulse = engine.cycle;
    engine.send_token(COMPLETION, 8, 0, 0);
    engine.send_entries(8, 0, 0, 1'b1, 1'b0);
    engine.wait_until(pulse + 300);
    engine.send_token(COMPLETION, 8, 1, 1);
    engine.send_entries(8, 1, 1, 1'b1, 1'b0);
    engine.wait_until(pulse + 1400);
    engine.send_token(COMPLETION, 8, 2, 3);
    engine.send_token(PICTURE_END, 8, 0, 0);
    engine.send_entries(8, 2, 3, 1'b1, 1'b0);
    engine.wait_for_releases(2, 5000);

    check_release(1, 8, 2, 1'b1);
    engine.register_check(TOKENS_DROPPED_ADDRESS, 1, "TOKENS_DROPPED");
    engine.register_check(DEADLINE_ROWS_ADDRESS, 1, "DEADLINE_ROWS");
  endtask

  // Picture 9 is released at 2 x 3, and the start pulse of 9 + k comes 100 cycles before its
  // first token, completion 0-1, opens it by a tag error of k. The rows of 9 + k fall due from
  // the pulse, so rows 1 and 2 are declared 700 and 1,100 cycles after it, and the token of
  // macroblocks 2 to 5 at 3,100 cycles is dropped. Each k starts from a core reset.
  task automatic run_pulse_tag_error(input int from_k, input int to_k);
    logic [31:0] rows;
    logic [31:0] dropped;
    logic [31:0] tag_errors;
    logic [31:0] expected;
    logic [31:0] released;
    longint releases;
    longint pulse;
    int tag;
    for (int k = from_k; k <= to_k; k++) begin
      if (k > from_k) engine.core_reset(4);
      engine.configure(2, 3);
      engine.register_write(DISPLAY_DELAY_ADDRESS, 32'd5420);
      engine.register_write(ROW_TIME_ADDRESS, 32'd400);
      engine.register_write(LEAD_ADDRESS, 32'd5120);
      engine.register_write(CONTROL_ADDRESS, 32'd1);

      releases = engine.releases_taken;
      engine.send_token(COMPLETION, 9, 0, 5);
      engine.send_token(PICTURE_END, 9, 0, 0);
      engine.send_entries(9, 0, 5, 1'b1, 1'b0);
      engine.wait_for_releases(releases + 1, 3000);

      tag = (9 + k) % 16;
      engine.display_start(tag);
      pulse = engine.cycle;
      engine.wait_until(pulse + 100);
      engine.send_token(COMPLETION, tag, 0, 1);
      engine.send_entries(tag, 0, 5, 1'b1, 1'b0);
      engine.wait_until(pulse + 3100);
      engine.send_token(COMPLETION, tag, 2, 5);
      engine.send_token(PICTURE_END, tag, 0, 0);
      engine.wait_for_releases(releases + 2, 5000);

      engine.register_read(DEADLINE_ROWS_ADDRESS, rows);
      engine.register_read(TOKENS_DROPPED_ADDRESS, dropped);
      engine.register_read(TAG_ERRORS_ADDRESS, tag_errors);
      released = engine.release_data[releases + 1];
      expected = 32'hA004_0040 | 32'(tag);
      $display("tag error of %0d to picture %0d: DEADLINE_ROWS %0d, TOKENS_DROPPED %0d, released as 0x%08h", k, tag,
               rows, dropped, released);
      if (rows !== 2) fail($sformatf("tag error of %0d: DEADLINE_ROWS reads %0d, expected 2", k, rows));
      if (released !== expected)
        fail($sformatf("tag error of %0d: picture %0d released as 0x%08h, expected 0x%08h", k, tag, released, expected));
      if (dropped !== 1) fail($sformatf("tag error of %0d: TOKENS_DROPPED reads %0d, expected 1", k, dropped));
      if (tag_errors !== 1) fail($sformatf("tag error of %0d: TAG_ERRORS reads %0d, expected 1", k, tag_errors));
    end
  endtask

  // REGISTER ACCESS ACROSS RST_N
  // cfg_req rises with a write or read of DISPLAY_DELAY, and rst_n is asserted delay clk
  // periods later for reset_cycles periods. Outcome 0: cfg_ack rose before the reset,
  // 1: during it, 2: after it, 3: never. The request is raised at a falling clk_cfg edge, half a
  // period before the port samples it, which puts the access inside the 4 to 10 periods.
  task automatic reset_try(input bit write, input logic [31:0] value, input real delay, input int reset_cycles,
                           output int outcome, output logic [31:0] read_data);
    realtime reset_start;
    realtime reset_end;
    realtime ack_time;
    int edges;
    @(negedge clk_cfg);
    engine.cfg_write <= write;
    engine.cfg_addr <= DISPLAY_DELAY_ADDRESS;
    engine.cfg_wdata <= write ? value : 32'd0;
    engine.cfg_req <= 1'b1;
    engine.ack_rise_time = -1.0;
    read_data = 'x;
    fork
      begin
        #(delay * clk_period_ns);
        engine.rst_n = 1'b0;
        reset_start = $realtime;
        #(reset_cycles * clk_period_ns);
        engine.rst_n = 1'b1;
        reset_end = $realtime;
      end
      begin
        edges = 0;
        do begin
          @(posedge clk_cfg);
          edges++;
        end while (engine.cfg_ack !== 1'b1 && edges < 400);
        if (engine.cfg_ack === 1'b1) begin
          read_data = engine.cfg_rdata;
          ack_time = engine.ack_rise_time;
        end
        engine.cfg_req <= 1'b0;
        edges = 0;
        do begin
          @(posedge clk_cfg);
          edges++;
        end while (engine.cfg_ack !== 1'b0 && edges < 400);
        if (engine.cfg_ack !== 1'b0) fail("cfg_ack stays high after cfg_req fell");
      end
    join
    if (ack_time < 0.0) outcome = 3;
    else if (ack_time < reset_start) outcome = 0;
    else if (ack_time <= reset_end) outcome = 1;
    else outcome = 2;
    engine.wait_cycles(20);
  endtask

  real reset_from = 4.0;
  real reset_to = 10.0;

  task automatic run_register_reset(input bit write, input int tries, input int reset_cycles);
    int outcome;
    int outcomes [4];
    real delay;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] stored;
    string kind;
    kind = write ? "write" : "read";
    outcomes = '{0, 0, 0, 0};
    for (int try_index = 0; try_index < tries; try_index++) begin
      delay = reset_from + (reset_to - reset_from) * real'(try_index) / real'((tries > 1) ? tries - 1 : 1);
      value = 32'h0001_0000 + 32'(try_index) * 32'h0000_0111;
      if (!write) engine.register_write(DISPLAY_DELAY_ADDRESS, value);
      reset_try(write, value, delay, reset_cycles, outcome, read_data);
      outcomes[outcome]++;
      if (verbose) $display("try %0d: reset %0.2f clk periods after cfg_req, outcome %0d, read 0x%08h", try_index, delay,
                            outcome, read_data);
      engine.register_read(DISPLAY_DELAY_ADDRESS, stored);
      if (!write && stored !== 0) fail($sformatf("try %0d: DISPLAY_DELAY reads 0x%08h after rst_n", try_index, stored));
      case (outcome)
        0: begin
          if (write && stored !== value && stored !== 0)
            fail($sformatf("try %0d: DISPLAY_DELAY reads 0x%08h after a write of 0x%08h acknowledged before the reset",
                           try_index, stored, value));
          if (!write && read_data !== value)
            fail($sformatf("try %0d: read acknowledged before the reset returned 0x%08h, expected 0x%08h",
                           try_index, read_data, value));
        end
        1: fail($sformatf("try %0d: the %s was acknowledged while rst_n was asserted (%0.2f clk periods after cfg_req)",
                          try_index, kind, delay));
        2: begin
          if (write && stored !== value)
            fail($sformatf("try %0d: DISPLAY_DELAY reads 0x%08h after a write of 0x%08h acknowledged after the reset (%0.2f clk periods after cfg_req)",
                           try_index, stored, value, delay));
          if (!write && read_data !== 0)
            fail($sformatf("try %0d: read acknowledged after the reset returned 0x%08h, expected the reset value 0 (%0.2f clk periods after cfg_req)",
                           try_index, read_data, delay));
        end
        default: fail($sformatf("try %0d: the %s was never acknowledged", try_index, kind));
      endcase
    end
    $display("%0d %s tries, rst_n for %0d clk periods: acknowledged before the reset %0d, during it %0d, after it %0d, never %0d",
             tries, kind, reset_cycles, outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
  endtask

  // ENTRIES AT A RELEASE
  // An 80 x 45 first picture loses macroblocks 0 to 207. Once its release token is offered, entries
  // for five of those are taken 4 cycles apart, and the handshake follows gap cycles after the last.
  localparam int COUNT_BOUND = 16;   // cycles from the handshake to the request of the counter reads

  task automatic run_entries_at_release(input int gap);
    int late_blocks [5] = '{28, 35, 58, 88, 93};
    logic [31:0] ignored;
    logic [31:0] discarded;
    logic [31:0] ignored_later;
    logic [31:0] discarded_later;
    longint taken;
    longint handshake;
    longint tokens;
    string offsets;

    engine.configure(80, 45);
    engine.register_write(CONTROL_ADDRESS, 32'd1);
    engine.rel_mode = READY_MANUAL;
    engine.rel_ready <= 1'b0;
    engine.send_token(LOSS, 0, 0, 207);
    engine.send_token(COMPLETION, 0, 208, 3599);
    engine.send_token(PICTURE_END, 0, 0, 0);
    engine.send_entries(0, 208, 3599, 1'b1, 1'b0);

    while (engine.rel_valid !== 1'b1) begin
      @(posedge clk);
      if (engine.cycle > 60000) begin
        engine.give_up("the release token of the picture was not offered");
        return;
      end
    end
    engine.register_check(ENTRIES_IGNORED_ADDRESS, 0, "ENTRIES_IGNORED before the late entries");
    engine.register_check(ENTRIES_DISCARDED_ADDRESS, 0, "ENTRIES_DISCARDED before the late entries");
    tokens = engine.tokens_taken;

    taken = engine.entries_taken;
    @(negedge clk);
    foreach (late_blocks[index]) engine.send_entry(0, late_blocks[index]);
    for (int waited = 0; engine.entries_taken < taken + 5; waited++) begin
      if (waited == 200) begin
        engine.give_up("the late entries were not taken while the picture was the head");
        return;
      end
      @(negedge clk);
    end
    // rel_ready changes at falling edges, away from the edge that samples it.
    repeat (gap - 1) @(negedge clk);
    engine.rel_ready = 1'b1;
    @(negedge clk);
    engine.rel_ready = 1'b0;
    if (engine.releases_taken != 1) begin
      engine.give_up("the release handshake did not follow the late entries");
      return;
    end
    handshake = engine.release_cycle[0];
    offsets = "";
    for (int index = 0; index < 5; index++)
      offsets = {offsets, $sformatf(" %0d", handshake - engine.entry_cycle[taken + index])};
    $display("late entries taken%s cycles before the release handshake", offsets);
    if (handshake - engine.entry_cycle[taken + 4] != gap)
      fail($sformatf("the last late entry was not taken %0d cycles before the handshake", gap));

    engine.wait_until(handshake + COUNT_BOUND);
    engine.register_read(ENTRIES_IGNORED_ADDRESS, ignored);
    engine.register_read(ENTRIES_DISCARDED_ADDRESS, discarded);
    $display("read from %0d cycles after the handshake: ENTRIES_IGNORED %0d, ENTRIES_DISCARDED %0d", COUNT_BOUND,
             ignored, discarded);
    if (ignored !== 5 || discarded !== 0)
      fail($sformatf("ENTRIES_IGNORED %0d and ENTRIES_DISCARDED %0d from %0d cycles after the handshake, expected 5 and 0",
                     ignored, discarded, COUNT_BOUND));

    engine.wait_cycles(5000);
    engine.register_read(ENTRIES_IGNORED_ADDRESS, ignored_later);
    engine.register_read(ENTRIES_DISCARDED_ADDRESS, discarded_later);
    if (ignored_later !== ignored || discarded_later !== discarded)
      fail($sformatf("ENTRIES_IGNORED %0d and ENTRIES_DISCARDED %0d 5,000 cycles later", ignored_later, discarded_later));
    if (engine.tokens_taken != tokens) fail("a token was taken after the picture end");
    if (engine.rel_valid !== 1'b0) fail("a release token is offered after the only picture was released");
    check_release(0, 0, 208, 1'b0);
  endtask

  // MAIN
  initial begin
    real watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("reset_from=%f", reset_from));
    void'($value$plusargs("reset_to=%f", reset_to));
    void'($value$plusargs("tries=%d", tries));
    twin_on = test_name inside {"settings_stride", "settings_luma_base", "settings_chroma_base", "settings_pic_size",
                                "settings_pic_width", "settings_after_release"};
    watchdog_us = 1000.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: still running after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none

    power_up();
    case (test_name)
      "entries_ahead_first": run_entries_ahead_first(1'b0);
      "entries_at_head": run_entries_ahead_first(1'b1);
      "entries_ahead_tag_error": run_entries_ahead_tag_error();
      "entries_ahead_released_tag": run_entries_ahead_released_tag(1'b0);
      "entries_released_tag_at_head": run_entries_ahead_released_tag(1'b1);
      "entries_ahead_lost_fourteen": run_entries_ahead_lost_fourteen();
      "entries_across_reset": run_entries_across_reset();
      "entries_reset_first_tag": run_entries_reset_first_tag();
      "settings_stride": run_settings("stride", 1'b0);
      "settings_luma_base": run_settings("luma_base", 1'b0);
      "settings_chroma_base": run_settings("chroma_base", 1'b0);
      "settings_pic_size": run_settings("pic_size", 1'b0);
      "settings_pic_width": run_settings("pic_width", 1'b0);
      "settings_after_release": run_settings("pic_width", 1'b1);
      "settings_size_waiting": run_settings_size_waiting(1'b0);
      "settings_size_before_token": run_settings_size_waiting(1'b1);
      "pulse_kept": run_pulse_kept(1'b0);
      "pulse_after_release": run_pulse_kept(1'b1);
      "pulse_late_three": run_pulse_kept(1'b1, 3);
      "pulse_before_open": run_pulse_before_open();
      "pulse_newer": run_pulse_newer();
      "pulse_before_first": run_pulse_before_first();
      "pulse_tag_error_far": run_pulse_tag_error(3, 11);
      "pulse_tag_error_near": run_pulse_tag_error(2, 2);
      "register_reset_write": run_register_reset(1'b1, tries, 2);
      "register_reset_read": run_register_reset(1'b0, tries, 2);
      "register_reset_long": begin
        if (!$test$plusargs("reset_to=")) reset_to = 16.0;
        run_register_reset(1'b1, 13, 40);
        run_register_reset(1'b0, 13, 40);
      end
      "entries_at_release": run_entries_at_release(2);
      "entries_before_release": run_entries_at_release(200);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
