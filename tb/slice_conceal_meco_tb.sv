module slice_conceal_meco_tb;
  import conceal_reference::*;
  import memory_test_reference::*;

  localparam int PICTURES = 64;
  localparam int BLOCKS = 3600;

  // REVISION MARKER
  // The package's status words carry the memory BIST derivative's marker,
  // 0xB1, so this revision's marker is put in its place.
  localparam logic [7:0] REVISION_MARKER = 8'hB2;
  localparam logic [31:0] REVISION_STATUS_RESET = {REVISION_MARKER, BIST_STATUS_RESET[23:0]};

  function automatic logic [31:0] revision_status(bit busy, bit done, bit refused, bit held, logic [11:0] fails);
    logic [31:0] word;
    word = status_word(busy, done, refused, held, fails);
    return {REVISION_MARKER, word[23:0]};
  endfunction

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  real clk_period_ns = 8.333;
  real cfg_phase_ns = 0.0;
  bit clocks_configured = 1'b0;
  longint cycle = 0;
  longint cfg_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_configured);
    #(cfg_phase_ns);
    forever #10.0 clk_cfg = ~clk_cfg;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk_cfg) cfg_cycle <= cfg_cycle + 1;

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

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // RESULTS
  int failures = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic timed_out(string what);
    fail($sformatf("timed out waiting for %s", what));
    finish_run();
  endtask

  // REGISTER MASTER
  int cfg_timeout_edges = 4000;
  bit cfg_abandon = 1'b0;            // set by reset runs to give up an access cut by rst_cfg_n

  typedef struct packed {
    logic write;
    logic [15:0] address;
    logic [31:0] data;
  } register_request_t;

  register_request_t register_requests [$];
  logic [31:0] register_results [int];
  int register_issued = 0;
  int register_completed = 0;

  // One process performs every access, so accesses never overlap.
  initial begin
    register_request_t request;
    int edges;
    logic [31:0] read_data;
    forever begin
      wait (register_requests.size() > 0);
      request = register_requests.pop_front();
      read_data = '0;
      @(posedge clk_cfg);
      cfg_write <= request.write;
      cfg_addr <= request.address;
      cfg_wdata <= request.data;
      cfg_req <= 1'b1;

      edges = 0;
      do begin
        @(posedge clk_cfg);
        edges++;
        if (edges > cfg_timeout_edges) timed_out($sformatf("cfg_ack of an access to 0x%04h", request.address));
      end while (cfg_ack !== 1'b1 && !cfg_abandon);

      if (cfg_abandon) begin
        cfg_req <= 1'b0;
      end else begin
        read_data = cfg_rdata;
        if (request.write && cfg_rdata !== '0) fail($sformatf("cfg_rdata is 0x%08h after a write", cfg_rdata));
        cfg_req <= 1'b0;
        edges = 0;
        do begin
          @(posedge clk_cfg);
          edges++;
          if (edges > cfg_timeout_edges) timed_out("cfg_ack to fall");
        end while (cfg_ack !== 1'b0);
        if (request.write) model_register_written(request.address, request.data);
      end
      // The inputs only count while cfg_req is high.
      cfg_write <= random_below(2) == 1;
      cfg_addr <= 16'(random_word());
      cfg_wdata <= random_word();
      register_results[register_completed] = read_data;
      register_completed++;
    end
  end

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int ticket;
    ticket = register_issued++;
    register_requests.push_back({write, address, data});
    // A wait on the count alone is shared by every call; a wait on an
    // expression with ticket is evaluated for each call site in every cycle.
    while (register_completed <= ticket) @(register_completed);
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
    if (data !== expected) fail($sformatf("register %s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  // Handshake rules, sampled as the engine's flip-flops see them.
  logic cfg_req_before = 1'b0;
  logic cfg_ack_before = 1'b0;
  logic cfg_write_before = 1'b0;
  int cfg_reset_edges = 0;
  int core_reset_cfg_edges = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) cfg_reset_edges = 0;
    else if (cfg_reset_edges < 100) cfg_reset_edges++;
    if (rst_n) core_reset_cfg_edges = 0;
    else if (core_reset_cfg_edges < 100) core_reset_cfg_edges++;

    if (!rst_cfg_n && cfg_reset_edges == 0 && cfg_cycle > 2 && cfg_ack !== 1'b0)
      fail("cfg_ack is not low during rst_cfg_n");
    if (rst_cfg_n && cfg_reset_edges > 0) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) fail("cfg_ack is unknown");
      if (cfg_ack === 1'b1 && cfg_ack_before === 1'b0 && cfg_req_before !== 1'b1)
        fail("cfg_ack rose without a request");
      if (cfg_ack === 1'b0 && cfg_ack_before === 1'b1 && cfg_req_before === 1'b1)
        fail("cfg_ack fell while cfg_req was still high");
      if (cfg_ack === 1'b1 && cfg_ack_before === 1'b1 && cfg_write_before === 1'b1 && cfg_rdata !== '0)
        fail($sformatf("cfg_rdata is 0x%08h after a write", cfg_rdata));
      // An acknowledge already in the synchronizer may still arrive in the first edges of rst_n.
      if (!rst_n && core_reset_cfg_edges > 3 && cfg_cycle > 10 && cfg_ack === 1'b1 && cfg_ack_before === 1'b0)
        fail("cfg_ack rose while rst_n was asserted");
    end
    cfg_req_before = cfg_req;
    cfg_ack_before = cfg_ack;
    cfg_write_before = cfg_write;
  end

  // LINK TOKEN DRIVER
  logic [47:0] token_queue [$];
  int token_gap_percent = 0;

  bit drivers_flush = 1'b0;             // drops the offered token and entry, as a reset of the sources does

  always @(posedge clk) begin
    if (drivers_flush) begin
      tok_valid <= 1'b0;
    end else if (!tok_valid || tok_ready === 1'b1) begin
      if (token_queue.size() > 0 && !chance(token_gap_percent)) begin
        tok_valid <= 1'b1;
        tok_data <= token_queue.pop_front();
      end else begin
        tok_valid <= 1'b0;
      end
    end
  end

  // MOTION FIELD DRIVER
  logic [47:0] entry_queue [$];
  int entry_gap_percent = 0;

  always @(posedge clk) begin
    if (drivers_flush) begin
      mf_valid <= 1'b0;
    end else if (!mf_valid || mf_ready === 1'b1) begin
      if (entry_queue.size() > 0 && !chance(entry_gap_percent)) begin
        mf_valid <= 1'b1;
        mf_data <= entry_queue.pop_front();
      end else begin
        mf_valid <= 1'b0;
      end
    end
  end

  // DISPLAY SINK
  int rel_ready_percent = 100;
  bit rel_hold = 1'b0;

  always @(posedge clk) rel_ready <= !rel_hold && chance(rel_ready_percent);

  task automatic display_start(input int tag);
    @(posedge clk);
    rel_start <= 1'b1;
    rel_start_tag <= 4'(tag);
    @(posedge clk);
    rel_start <= 1'b0;
    model_display_start(tag, cycle);
  endtask

  // FRAME STORE
  logic [127:0] memory [int unsigned];   // 16-byte lines by line number
  bit unlisted_lines_zero = 1'b0;

  int read_latency_min = 1;
  int read_latency_max = 1;
  int write_latency_min = 1;
  int write_latency_max = 1;
  int arready_percent = 100;
  int rvalid_percent = 100;
  int awready_percent = 100;
  int wready_percent = 100;
  int bvalid_percent = 100;
  int rresp_error_percent = 0;
  int rlast_error_percent = 0;
  int bresp_error_percent = 0;

  typedef struct packed {
    logic [31:0] address;
    logic [7:0] length;
    logic [63:0] due;
  } read_burst_t;

  typedef struct packed {
    logic [63:0] due;
    logic error;
    logic [31:0] picture;
    logic [31:0] block;
  } write_response_t;

  read_burst_t read_queue [$];
  logic [31:0] write_address_queue [$];
  logic [127:0] write_data_queue [$];
  write_response_t response_queue [$];
  int read_beat = 0;
  int read_outstanding = 0;
  longint read_due_last = 0;
  longint response_due_last = 0;
  int injected_read_errors = 0;
  int injected_write_errors = 0;
  int split_reads = 0;

  function automatic logic [127:0] read_line(int unsigned line);
    if (memory.exists(line)) return memory[line];
    if (unlisted_lines_zero) return '0;
    return {hash32(line * 4 + 3), hash32(line * 4 + 2), hash32(line * 4 + 1), hash32(line * 4)};
  endfunction

  function automatic int read_byte(int unsigned address);
    logic [127:0] line;
    line = read_line(address >> 4);
    return int'(line[8 * (address & 15) +: 8]);
  endfunction

  function automatic void check_read_address();
    if (fs_araddr[3:0] != 0) fail($sformatf("read address 0x%08h is not 16-byte aligned", fs_araddr));
    if (fs_arlen > 1) fail($sformatf("read burst length %0d", fs_arlen));
    if (fs_arlen == 1 && fs_araddr[11:4] == 8'hFF) fail($sformatf("2-beat read at 0x%08h crosses 4 KB", fs_araddr));
    if (fs_arlen == 0 && fs_araddr[11:4] == 8'hFF) split_reads++;
    if (fs_arlen == 0 && fs_araddr[11:4] != 8'hFF && fs_araddr[11:4] != 8'h00)
      fail($sformatf("single-beat read at 0x%08h where a pair would not cross 4 KB", fs_araddr));
    if (fs_arsize != 3'd4 || fs_arburst != 2'd1 || fs_arcache != 4'b0011 || fs_arprot != 3'b000)
      fail($sformatf("read attributes size %0d burst %0d cache %0h prot %0h", fs_arsize, fs_arburst, fs_arcache, fs_arprot));
  endfunction

  function automatic void check_write_address();
    if (fs_awaddr[3:0] != 0) fail($sformatf("write address 0x%08h is not 16-byte aligned", fs_awaddr));
    if (fs_awlen != 0 || fs_awsize != 3'd4 || fs_awburst != 2'd1 || fs_awcache != 4'b0011 || fs_awprot != 3'b000)
      fail($sformatf("write attributes len %0d size %0d burst %0d cache %0h prot %0h",
                     fs_awlen, fs_awsize, fs_awburst, fs_awcache, fs_awprot));
  endfunction

  always @(posedge clk) begin
    read_burst_t burst;
    write_response_t response;
    logic [31:0] address;
    logic [127:0] data;
    bit error;
    longint latency;

    if (!rst_n) begin
      // The frame store resets its side with rst_n.
      read_queue.delete();
      write_address_queue.delete();
      write_data_queue.delete();
      response_queue.delete();
      read_beat = 0;
      read_outstanding = 0;
      fs_arready <= 1'b0;
      fs_rvalid <= 1'b0;
      fs_awready <= 1'b0;
      fs_wready <= 1'b0;
      fs_bvalid <= 1'b0;
    end else begin

      // Read address
      if (fs_arvalid === 1'b1 && fs_arready) begin
        check_read_address();
        model_read_issued(fs_araddr, int'(fs_arlen));
        latency = random_range(read_latency_min, read_latency_max);
        burst.address = fs_araddr;
        burst.length = fs_arlen;
        burst.due = (cycle + latency > read_due_last) ? cycle + latency : read_due_last;
        read_due_last = burst.due;
        read_queue.push_back(burst);
        read_outstanding += int'(fs_arlen) + 1;
        if (read_outstanding > 32) fail($sformatf("%0d read beats outstanding", read_outstanding));
      end
      fs_arready <= chance(arready_percent);

      // Read data
      if (fs_rvalid && fs_rready === 1'b1) begin
        read_outstanding--;
        if (read_beat == int'(read_queue[0].length)) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      if (!fs_rvalid || fs_rready === 1'b1) begin
        if (read_queue.size() > 0 && read_queue[0].due <= cycle && chance(rvalid_percent)) begin
          burst = read_queue[0];
          fs_rvalid <= 1'b1;
          fs_rdata <= read_line((burst.address >> 4) + read_beat);
          fs_rresp <= 2'b00;
          fs_rlast <= (read_beat == int'(burst.length));
          if (chance(rresp_error_percent)) begin
            fs_rresp <= 2'b10;
            injected_read_errors++;
            model_bus_error();
          end else if (read_beat == int'(burst.length) && chance(rlast_error_percent)) begin
            fs_rlast <= 1'b0;
            injected_read_errors++;
          end
        end else begin
          fs_rvalid <= 1'b0;
        end
      end

      // Write address and data, paired in order
      if (fs_awvalid === 1'b1 && fs_awready) begin
        check_write_address();
        write_address_queue.push_back(fs_awaddr);
      end
      if (fs_wvalid === 1'b1 && fs_wready) begin
        if (fs_wstrb != 16'hFFFF || fs_wlast !== 1'b1) fail($sformatf("write strobes %04h last %0b", fs_wstrb, fs_wlast));
        write_data_queue.push_back(fs_wdata);
      end
      while (write_address_queue.size() > 0 && write_data_queue.size() > 0) begin
        address = write_address_queue.pop_front();
        data = write_data_queue.pop_front();
        memory[address >> 4] = data;
        model_write(address, data, response.picture, response.block);
        error = chance(bresp_error_percent);
        latency = random_range(write_latency_min, write_latency_max);
        response.due = (cycle + latency > response_due_last) ? cycle + latency : response_due_last;
        response_due_last = response.due;
        response.error = error;
        response_queue.push_back(response);
      end
      fs_awready <= chance(awready_percent);
      fs_wready <= chance(wready_percent);

      // Write response
      if (fs_bvalid && fs_bready === 1'b1) begin
        response = response_queue.pop_front();
        if (verbose) $display("cycle %0d: write response for picture %0d macroblock %0d", cycle, response.picture, response.block);
        model_write_response(int'(response.picture), int'(response.block));
      end
      if (!fs_bvalid || fs_bready === 1'b1) begin
        if (response_queue.size() > 0 && response_queue[0].due <= cycle && chance(bvalid_percent)) begin
          fs_bvalid <= 1'b1;
          fs_bresp <= response_queue[0].error ? 2'b10 : 2'b00;
          if (response_queue[0].error) begin
            injected_write_errors++;
            model_bus_error();
          end
        end else begin
          fs_bvalid <= 1'b0;
        end
      end
    end
  end

  // PORT RULES
  int core_reset_edges = 0;
  logic read_address_waiting = 1'b0;
  logic [54:0] read_address_held = '0;
  logic write_address_waiting = 1'b0;
  logic [54:0] write_address_held = '0;
  logic write_data_waiting = 1'b0;
  logic [144:0] write_data_held = '0;
  logic release_waiting = 1'b0;
  logic [31:0] release_held = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges > 1 && {tok_ready, mf_ready, fs_arvalid, fs_rready, fs_awvalid, fs_wvalid, fs_bready, rel_valid} !== '0)
        fail($sformatf("ready or valid output high during rst_n (tok_ready %b mf_ready %b arvalid %b rready %b awvalid %b wvalid %b bready %b rel_valid %b)",
                       tok_ready, mf_ready, fs_arvalid, fs_rready, fs_awvalid, fs_wvalid, fs_bready, rel_valid));
    end else begin
      core_reset_edges = 0;
      // The netlist's chains reach scan_out while test_mode is high, where
      // the RTL ties it low, so only functional mode is checked.
      if (test_mode === 1'b0 && scan_out !== '0) fail($sformatf("scan_out is %b in functional mode", scan_out));
      if ({fs_arsize, fs_arburst, fs_arcache, fs_arprot} !== {3'd4, 2'd1, 4'b0011, 3'b000}
          || {fs_awlen, fs_awsize, fs_awburst, fs_awcache, fs_awprot} !== {8'd0, 3'd4, 2'd1, 4'b0011, 3'b000}
          || fs_wstrb !== 16'hFFFF || fs_wlast !== 1'b1)
        fail("a constant frame-store output has changed");
      if (read_address_waiting && (fs_arvalid !== 1'b1 || read_address_held !== {fs_araddr, fs_arlen, fs_arsize, fs_arburst, fs_arcache, fs_arprot}))
        fail("read address withdrawn or changed before it was taken");
      if (write_address_waiting && (fs_awvalid !== 1'b1 || write_address_held !== {fs_awaddr, fs_awlen, fs_awsize, fs_awburst, fs_awcache, fs_awprot}))
        fail("write address withdrawn or changed before it was taken");
      if (write_data_waiting && (fs_wvalid !== 1'b1 || write_data_held !== {fs_wdata, fs_wstrb, fs_wlast}))
        fail("write data withdrawn or changed before it was taken");
      if (release_waiting && (rel_valid !== 1'b1 || release_held !== rel_data))
        fail("release token withdrawn or changed before it was taken");
    end
    read_address_waiting = rst_n && fs_arvalid === 1'b1 && !fs_arready;
    read_address_held = {fs_araddr, fs_arlen, fs_arsize, fs_arburst, fs_arcache, fs_arprot};
    write_address_waiting = rst_n && fs_awvalid === 1'b1 && !fs_awready;
    write_address_held = {fs_awaddr, fs_awlen, fs_awsize, fs_awburst, fs_awcache, fs_awprot};
    write_data_waiting = rst_n && fs_wvalid === 1'b1 && !fs_wready;
    write_data_held = {fs_wdata, fs_wstrb, fs_wlast};
    release_waiting = rst_n && rel_valid === 1'b1 && !rel_ready;
    release_held = rel_data;
  end

  // Handshakes reach the model in one order within a cycle: tokens, entries, releases.
  bit verbose = 1'b0;
  longint tokens_taken = 0;
  longint releases_taken = 0;
  longint last_entry_cycle = -100;

  always @(posedge clk) begin
    if (rst_n) begin
      if (tok_valid && tok_ready === 1'b1) begin
        if (verbose) $display("cycle %0d: token %012h", cycle, tok_data);
        tokens_taken++;
        model_token(tok_data);
      end
      if (mf_valid && mf_ready === 1'b1) begin
        if (cycle - last_entry_cycle < 4) fail($sformatf("entries taken %0d cycles apart", cycle - last_entry_cycle));
        last_entry_cycle = cycle;
        if (verbose) $display("cycle %0d: entry %012h", cycle, mf_data);
        model_entry(mf_data);
      end
      if (rel_valid === 1'b1 && rel_ready) begin
        releases_taken++;
        model_release(rel_data);
      end
    end
  end

  // ENGINE MODEL
  bit model_on = 1'b0;
  bit replay_on = 1'b0;
  logic [127:0] expected_memory [int unsigned];
  bit written_line [int unsigned];

  int setting_width = 80;
  int setting_height = 45;
  int setting_stride = 'h500;
  logic [31:0] setting_luma_base [4] = '{default: '0};
  logic [31:0] setting_chroma_base [4] = '{default: '0};
  longint setting_display_delay = 0;
  longint setting_row_time = 0;
  longint setting_lead = LEAD_MINIMUM;
  bit setting_enable = 1'b0;
  bit bist_hold = 1'b0;                 // a self-test start was taken and no rst_n has followed

  int picture_total = 0;
  int open_picture = -1;
  int last_picture = -1;
  int head_picture = 0;
  int epoch_first = 0;
  bit tracker_started = 1'b0;

  int pic_tag [PICTURES];
  bit pic_first [PICTURES];
  bit pic_closed [PICTURES];
  int pic_frontier [PICTURES];
  int pic_width [PICTURES];
  int pic_height [PICTURES];
  int pic_stride [PICTURES];
  logic [31:0] pic_luma_base [PICTURES][4];
  logic [31:0] pic_chroma_base [PICTURES][4];
  longint pic_display_delay [PICTURES];
  longint pic_row_time [PICTURES];
  longint pic_lead [PICTURES];
  int pic_epoch [PICTURES];
  int pic_missing_count [PICTURES];
  int pic_done_count [PICTURES];
  bit pic_dropped [PICTURES];
  bit pic_bus_error [PICTURES];
  bit pic_late [PICTURES];
  bit pic_late_unsure [PICTURES];
  longint pic_display_start [PICTURES];
  int pic_next_row [PICTURES];
  longint pic_next_check [PICTURES];
  longint pic_read_beats [PICTURES];
  longint pic_first_read [PICTURES];
  longint pic_last_response [PICTURES];
  longint pic_first_entry [PICTURES];
  longint pic_last_entry [PICTURES];
  int pic_entries [PICTURES];
  bit pic_missing [PICTURES][BLOCKS];
  byte pic_state [PICTURES][BLOCKS];
  int pic_lines [PICTURES][BLOCKS];
  byte pic_responses [PICTURES][BLOCKS];

  // Motion field by picture slot, as stored (vectors already divided by the distance)
  int field_vx [2][BLOCKS];
  int field_vy [2][BLOCKS];
  bit field_intra [2][BLOCKS];
  bit field_known [2][BLOCKS];

  int pulse_tag [2] = '{-1, -1};
  longint pulse_cycle [2] = '{0, 0};

  // Expected counters; the spare counts cover outcomes that the documents leave open.
  int expect_released = 0;
  int expect_tokens_dropped = 0;
  int spare_tokens_dropped = 0;
  int expect_tag_errors = 0;
  int expect_format_errors = 0;
  int expect_entries_discarded = 0;
  int expect_entries_ignored = 0;
  int spare_entries_ignored = 0;
  int expect_late_conceals = 0;
  int spare_late_conceals = 0;
  int expect_concealed = 0;
  int expect_deadline_rows = 0;
  int unchecked_blocks = 0;
  int checked_blocks = 0;

  function automatic void model_register_written(logic [15:0] address, logic [31:0] data);
    case (address)
      CONTROL_ADDRESS: if (!bist_hold) setting_enable = data[0];
      PIC_SIZE_ADDRESS:
        if (data[6:0] >= 1 && data[6:0] <= 80 && data[13:8] >= 1 && data[13:8] <= 45) begin
          setting_width = int'(data[6:0]);
          setting_height = int'(data[13:8]);
        end
      STRIDE_ADDRESS: setting_stride = int'({data[15:4], 4'b0000});
      DISPLAY_DELAY_ADDRESS: setting_display_delay = longint'(data[23:0]);
      ROW_TIME_ADDRESS: setting_row_time = longint'(data[19:0]);
      LEAD_ADDRESS: setting_lead = (data[19:0] < LEAD_MINIMUM) ? LEAD_MINIMUM : longint'(data[19:0]);
      default: begin
        if (address >= LUMA_BASE_ADDRESS && address < LUMA_BASE_ADDRESS + 16)
          setting_luma_base[(address - LUMA_BASE_ADDRESS) >> 2] = {data[31:4], 4'b0000};
        if (address >= CHROMA_BASE_ADDRESS && address < CHROMA_BASE_ADDRESS + 16)
          setting_chroma_base[(address - CHROMA_BASE_ADDRESS) >> 2] = {data[31:4], 4'b0000};
      end
    endcase
  endfunction

  function automatic void model_core_reset();
    setting_width = 80;
    setting_height = 45;
    setting_stride = 'h500;
    setting_luma_base = '{default: '0};
    setting_chroma_base = '{default: '0};
    setting_display_delay = 0;
    setting_row_time = 0;
    setting_lead = LEAD_MINIMUM;
    setting_enable = 1'b0;
    bist_hold = 1'b0;
    tracker_started = 1'b0;
    open_picture = -1;
    head_picture = picture_total;
    pulse_tag = '{-1, -1};
    for (int slot = 0; slot < 2; slot++)
      for (int block = 0; block < BLOCKS; block++) field_known[slot][block] = 1'b0;
    expect_released = 0;
    expect_tokens_dropped = 0;
    spare_tokens_dropped = 0;
    expect_tag_errors = 0;
    expect_format_errors = 0;
    expect_entries_discarded = 0;
    expect_entries_ignored = 0;
    expect_late_conceals = 0;
    spare_late_conceals = 0;
    expect_concealed = 0;
    expect_deadline_rows = 0;
    spare_entries_ignored = 0;
    injected_read_errors = 0;
    injected_write_errors = 0;
  endfunction

  function automatic int picture_size(int picture);
    return pic_width[picture] * pic_height[picture];
  endfunction

  function automatic void add_missing(int picture, int from, int to);
    for (int block = from; block <= to; block++) begin
      if (!pic_missing[picture][block]) begin
        pic_missing[picture][block] = 1'b1;
        pic_missing_count[picture]++;
      end
    end
  endfunction

  function automatic void schedule_deadlines(int picture, longint start);
    pic_display_start[picture] = start;
    pic_next_row[picture] = 0;
    pic_next_check[picture] = start + pic_display_delay[picture] - pic_lead[picture];
  endfunction

  function automatic void open_new_picture(int tag, bit first);
    int picture;
    if (picture_total >= PICTURES) begin
      fail("bench limit of pictures per run reached");
      return;
    end
    picture = picture_total++;
    if (first) epoch_first = picture;
    pic_tag[picture] = tag;
    pic_first[picture] = first;
    pic_epoch[picture] = epoch_first;
    pic_closed[picture] = 1'b0;
    pic_frontier[picture] = 0;
    pic_width[picture] = setting_width;
    pic_height[picture] = setting_height;
    pic_stride[picture] = setting_stride;
    pic_luma_base[picture] = setting_luma_base;
    pic_chroma_base[picture] = setting_chroma_base;
    pic_display_delay[picture] = setting_display_delay;
    pic_row_time[picture] = setting_row_time;
    pic_lead[picture] = setting_lead;
    pic_missing_count[picture] = 0;
    pic_done_count[picture] = 0;
    pic_dropped[picture] = 1'b0;
    pic_bus_error[picture] = 1'b0;
    pic_late[picture] = 1'b0;
    pic_late_unsure[picture] = 1'b0;
    pic_display_start[picture] = -1;
    pic_next_row[picture] = 0;
    pic_next_check[picture] = 0;
    pic_read_beats[picture] = 0;
    pic_first_read[picture] = -1;
    pic_last_response[picture] = -1;
    pic_first_entry[picture] = -1;
    pic_last_entry[picture] = -1;
    pic_entries[picture] = 0;
    for (int block = 0; block < BLOCKS; block++) begin
      pic_missing[picture][block] = 1'b0;
      pic_state[picture][block] = 0;
      pic_lines[picture][block] = 0;
      pic_responses[picture][block] = 0;
    end
    for (int index = 1; index >= 0; index--)
      if (pulse_tag[index] == tag) schedule_deadlines(picture, pulse_cycle[index]);
    open_picture = picture;
    last_picture = picture;
  endfunction

  function automatic void close_picture(int picture);
    if (pic_frontier[picture] < picture_size(picture))
      add_missing(picture, pic_frontier[picture], picture_size(picture) - 1);
    pic_frontier[picture] = picture_size(picture);
    pic_closed[picture] = 1'b1;
    if (open_picture == picture) open_picture = -1;
  endfunction

  function automatic void apply_token(int picture, int kind, int first, int last);
    if (kind == PICTURE_END) begin
      close_picture(picture);
      return;
    end
    if (first < pic_frontier[picture]) begin
      expect_tokens_dropped++;
      pic_dropped[picture] = 1'b1;
    end
    if (first > pic_frontier[picture]) add_missing(picture, pic_frontier[picture], first - 1);
    if (kind == LOSS && last >= pic_frontier[picture])
      add_missing(picture, (first > pic_frontier[picture]) ? first : pic_frontier[picture], last);
    if (last + 1 > pic_frontier[picture]) pic_frontier[picture] = last + 1;
  endfunction

  function automatic int unreleased_pictures();
    return picture_total - head_picture;
  endfunction

  function automatic void model_token(logic [47:0] data);
    int first;
    int last;
    int kind;
    int tag;
    int distance;
    first = int'(data[11:0]);
    last = int'(data[23:12]);
    kind = int'(data[25:24]);
    tag = int'(data[31:28]);
    if (!model_on) return;
    if (!setting_enable) begin
      expect_tokens_dropped++;
      return;
    end
    if (kind == 3 || data[27:26] != 0 || data[47:32] != 0
        || (kind != PICTURE_END && (first > last || last >= setting_width * setting_height))) begin
      expect_format_errors++;
      return;
    end
    if (!tracker_started) begin
      if (kind != PICTURE_END && first == 0) begin
        tracker_started = 1'b1;
        open_new_picture(tag, 1'b1);
        apply_token(open_picture, kind, first, last);
      end else begin
        spare_tokens_dropped++;
      end
      return;
    end

    distance = (tag - pic_tag[(open_picture >= 0) ? open_picture : last_picture]) & 15;
    if (distance == 0) begin
      if (open_picture >= 0) apply_token(open_picture, kind, first, last);
      else fail("bench scenario sent a token of a closed picture");
    end else if (distance == 1) begin
      if (unreleased_pictures() >= 2) fail("a token of a third picture was taken");
      if (open_picture >= 0) close_picture(open_picture);
      open_new_picture(tag, 1'b0);
      apply_token(open_picture, kind, first, last);
    end else if (distance >= 12) begin
      expect_tokens_dropped++;
      for (int picture = head_picture; picture < picture_total; picture++)
        if (pic_tag[picture] == tag) pic_dropped[picture] = 1'b1;
    end else begin
      expect_tag_errors++;
      if (open_picture >= 0) close_picture(open_picture);
      if (unreleased_pictures() >= 2) fail("a tag error was taken while both picture slots were held");
      open_new_picture(tag, 1'b1);
      apply_token(open_picture, kind, first, last);
    end
  endfunction

  function automatic void model_deadlines();
    int picture;
    int row_end;
    picture = open_picture;
    if (!model_on || picture < 0 || pic_display_start[picture] < 0) return;
    while (pic_next_row[picture] < pic_height[picture] && cycle >= pic_next_check[picture]) begin
      row_end = (pic_next_row[picture] + 1) * pic_width[picture];
      if (pic_frontier[picture] < row_end) begin
        add_missing(picture, pic_frontier[picture], row_end - 1);
        pic_frontier[picture] = row_end;
        expect_deadline_rows++;
      end
      pic_next_row[picture]++;
      pic_next_check[picture] += pic_row_time[picture];
    end
  endfunction

  always @(posedge clk) if (rst_n) model_deadlines();

  function automatic void model_display_start(int tag, longint start);
    pulse_tag[1] = pulse_tag[0];
    pulse_cycle[1] = pulse_cycle[0];
    pulse_tag[0] = tag;
    pulse_cycle[0] = start;
    if (!model_on) return;
    for (int picture = head_picture; picture < picture_total; picture++)
      if (pic_tag[picture] == tag && pic_display_start[picture] < 0) schedule_deadlines(picture, start);
  endfunction

  function automatic int final_state(int picture, int block);
    return pic_missing[picture][block] ? 3 : int'(pic_state[picture][block]);
  endfunction

  function automatic bit footprint_damaged(int reference, int column, int row, int mvx, int mvy);
    int left;
    int right;
    int top;
    int bottom;
    left = 16 * column + (mvx >>> 2);
    top = 16 * row + (mvy >>> 2);
    right = left + 15;
    bottom = top + 15;
    if ((mvx & 3) != 0) begin
      left -= 2;
      right += 3;
    end
    if ((mvy & 3) != 0) begin
      top -= 2;
      bottom += 3;
    end
    left = clamp(left, 0, 16 * pic_width[reference] - 1);
    right = clamp(right, 0, 16 * pic_width[reference] - 1);
    top = clamp(top, 0, 16 * pic_height[reference] - 1);
    bottom = clamp(bottom, 0, 16 * pic_height[reference] - 1);
    for (int r = top / 16; r <= bottom / 16; r++)
      for (int c = left / 16; c <= right / 16; c++)
        if (final_state(reference, r * pic_width[reference] + c) >= 2) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void model_entry(logic [47:0] data);
    int mvx;
    int mvy;
    int distance;
    bit intra;
    int block;
    int tag;
    int picture;
    int slot;
    int reference;
    int state;
    int ahead;
    mvx = int'($signed(data[13:0]));
    mvy = int'($signed(data[25:14]));
    distance = int'(data[29:26]);
    intra = data[30];
    block = int'(data[43:32]);
    tag = int'(data[47:44]);
    if (!model_on) return;
    if (!tracker_started) begin
      fail("an entry was taken before the first picture was started");
      return;
    end
    picture = head_picture;
    if (picture >= picture_total) begin
      fail("an entry was taken with no unreleased picture");
      return;
    end
    if (block >= picture_size(picture)) begin
      expect_entries_discarded++;
      return;
    end
    ahead = (tag - pic_tag[picture]) & 15;
    if (ahead >= 1 && (ahead <= 2 || (ahead <= 12 && !pic_first[picture]))) begin
      fail($sformatf("an entry of tag %0d was taken while tag %0d is the oldest picture", tag, pic_tag[picture]));
      return;
    end
    if (ahead != 0) begin
      expect_entries_discarded++;
      return;
    end

    if (pic_first_entry[picture] < 0) pic_first_entry[picture] = cycle;
    pic_last_entry[picture] = cycle;
    pic_entries[picture]++;
    slot = tag & 1;
    field_vx[slot][block] = normalize(mvx, distance);
    field_vy[slot][block] = normalize(mvy, distance);
    field_intra[slot][block] = intra;
    field_known[slot][block] = !pic_missing[picture][block];
    // Whether the concealment mark or this entry reaches the map first is open.
    if (pic_missing[picture][block] && pic_state[picture][block] == 0) spare_entries_ignored++;
    if (pic_state[picture][block] != 0) begin
      expect_entries_ignored++;
      return;
    end

    if (intra) begin
      state = 1;
    end else begin
      if (distance == 0) distance = 1;
      reference = picture - distance;
      if (distance > 3 || reference < pic_epoch[picture]) state = 2;
      else state = footprint_damaged(reference, block % pic_width[picture], block / pic_width[picture], mvx, mvy) ? 2 : 1;
    end
    pic_state[picture][block] = byte'(state);
  endfunction

  function automatic void model_read_issued(logic [31:0] address, int length);
    int picture;
    int buffer;
    longint luma_offset;
    longint chroma_offset;
    if (!setting_enable) fail($sformatf("read of 0x%08h issued while ENABLE is low", address));
    if (!model_on) return;
    picture = head_picture;
    if (picture >= picture_total) begin
      fail($sformatf("read of 0x%08h with no picture to conceal", address));
      return;
    end
    if (pic_first[picture]) fail($sformatf("read of 0x%08h for picture tag %0d, which has no predecessor", address, pic_tag[picture]));
    if (pic_first_read[picture] < 0) pic_first_read[picture] = cycle;
    pic_read_beats[picture] += length + 1;
    buffer = (pic_tag[picture] - 1) & 3;
    luma_offset = longint'(address) - longint'(pic_luma_base[picture][buffer]);
    chroma_offset = longint'(address) - longint'(pic_chroma_base[picture][buffer]);
    if (!(luma_offset >= 0 && luma_offset + 16 * length < 16 * pic_height[picture] * pic_stride[picture])
        && !(chroma_offset >= 0 && chroma_offset + 16 * length < 8 * pic_height[picture] * pic_stride[picture]))
      fail($sformatf("read of 0x%08h lies outside the reference picture in buffer %0d", address, buffer));
  endfunction

  function automatic void model_write(logic [31:0] address, logic [127:0] data, output logic [31:0] picture_out,
                                      output logic [31:0] block_out);
    int picture;
    int buffer;
    longint offset;
    int column;
    int row;
    int line;
    int block;
    picture_out = '1;
    block_out = '0;
    if (!setting_enable) fail($sformatf("write to 0x%08h issued while ENABLE is low", address));
    if (replay_on) begin
      written_line[address >> 4] = 1'b1;
      if (!expected_memory.exists(address >> 4)) fail($sformatf("write to 0x%08h, a line that the case does not expect", address));
      return;
    end
    if (!model_on) return;
    picture = head_picture;
    if (picture >= picture_total) begin
      fail($sformatf("write to 0x%08h with no picture to conceal", address));
      return;
    end
    buffer = pic_tag[picture] & 3;
    offset = longint'(address) - longint'(pic_luma_base[picture][buffer]);
    if (offset >= 0 && offset < 16 * pic_height[picture] * pic_stride[picture]) begin
      column = int'((offset % pic_stride[picture]) / 16);
      row = int'(offset / pic_stride[picture]) / 16;
      line = int'(offset / pic_stride[picture]) % 16;
    end else begin
      offset = longint'(address) - longint'(pic_chroma_base[picture][buffer]);
      if (!(offset >= 0 && offset < 8 * pic_height[picture] * pic_stride[picture])) begin
        fail($sformatf("write to 0x%08h lies outside picture tag %0d in buffer %0d", address, pic_tag[picture], buffer));
        return;
      end
      column = int'((offset % pic_stride[picture]) / 16);
      row = int'(offset / pic_stride[picture]) / 8;
      line = 16 + int'(offset / pic_stride[picture]) % 8;
    end
    if (column >= pic_width[picture]) begin
      fail($sformatf("write to 0x%08h lies right of the picture", address));
      return;
    end
    block = row * pic_width[picture] + column;
    if (!pic_missing[picture][block]) begin
      fail($sformatf("write to 0x%08h hits macroblock %0d of tag %0d, which is not missing", address, block, pic_tag[picture]));
      return;
    end
    if (pic_lines[picture][block][line]) fail($sformatf("line %0d of macroblock %0d written twice", line, block));
    pic_lines[picture][block][line] = 1'b1;
    picture_out = 32'(picture);
    block_out = 32'(block);
  endfunction

  function automatic void model_write_response(int picture, int block);
    longint due;
    if (picture < 0 || picture >= PICTURES || !model_on) return;
    pic_last_response[picture] = cycle;
    pic_responses[picture][block]++;
    if (pic_responses[picture][block] != 24) return;
    pic_done_count[picture]++;
    expect_concealed++;
    if (pic_display_start[picture] < 0) return;
    due = pic_display_start[picture] + pic_display_delay[picture] + (block / pic_width[picture]) * pic_row_time[picture];
    // The port and the engine's registers put a few cycles between the two counts.
    if (cycle > due + 16) begin
      pic_late[picture] = 1'b1;
      expect_late_conceals++;
    end else if (cycle >= due - 16) begin
      pic_late_unsure[picture] = 1'b1;
      spare_late_conceals++;
    end
  endfunction

  function automatic void model_bus_error();
    if (model_on && head_picture < picture_total) pic_bus_error[head_picture] = 1'b1;
  endfunction

  function automatic logic [127:0] concealed_line(int picture, int block, int line, int qx, int qy);
    logic [127:0] result;
    int reference;
    int stride;
    int column;
    int row;
    int x;
    int y;
    logic [31:0] base;
    result = '0;
    reference = (pic_tag[picture] - 1) & 3;
    stride = pic_stride[picture];
    column = block % pic_width[picture];
    row = block / pic_width[picture];
    if (line < 16) begin
      base = pic_luma_base[picture][reference];
      for (int i = 0; i < 16; i++) begin
        x = qx / 4 + i;
        y = qy / 4 + line;
        result[8 * i +: 8] = 8'(interpolate(2 * (qx % 4), 2 * (qy % 4),
                                            read_byte(base + y * stride + x), read_byte(base + y * stride + x + 1),
                                            read_byte(base + (y + 1) * stride + x), read_byte(base + (y + 1) * stride + x + 1)));
      end
    end else begin
      base = pic_chroma_base[picture][reference];
      for (int i = 0; i < 8; i++) begin
        x = qx / 8 + i;
        y = qy / 8 + line - 16;
        for (int component = 0; component < 2; component++)
          result[8 * (2 * i + component) +: 8] = 8'(interpolate(qx % 8, qy % 8,
              read_byte(base + y * stride + 2 * x + component), read_byte(base + y * stride + 2 * x + 2 + component),
              read_byte(base + (y + 1) * stride + 2 * x + component), read_byte(base + (y + 1) * stride + 2 * x + 2 + component)));
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] line_address(int picture, int block, int line);
    int buffer;
    int column;
    int row;
    buffer = pic_tag[picture] & 3;
    column = block % pic_width[picture];
    row = block / pic_width[picture];
    if (line < 16) return pic_luma_base[picture][buffer] + (16 * row + line) * pic_stride[picture] + 16 * column;
    return pic_chroma_base[picture][buffer] + (8 * row + line - 16) * pic_stride[picture] + 16 * column;
  endfunction

  // Checks the pixels of every concealed macroblock and stores its vector as the engine writes it back.
  function automatic void check_concealment(int picture);
    int width;
    int height;
    int slot;
    int reference_slot;
    int column;
    int row;
    int neighbour;
    int vx [9];
    int vy [9];
    int mx;
    int my;
    int qx;
    int qy;
    bit known;
    logic [127:0] expected;
    logic [127:0] seen;
    width = pic_width[picture];
    height = pic_height[picture];
    slot = pic_tag[picture] & 1;
    reference_slot = slot ^ 1;
    for (int block = 0; block < picture_size(picture); block++) begin
      if (!pic_missing[picture][block]) continue;
      column = block % width;
      row = block / width;
      if (pic_first[picture]) begin
        field_known[slot][block] = 1'b0;
        for (int line = 0; line < 24; line++) begin
          seen = read_line(line_address(picture, block, line) >> 4);
          if (seen !== {16{8'd128}})
            fail($sformatf("tag %0d macroblock %0d line %0d is %032h, expected mid-grey", pic_tag[picture], block, line, seen));
        end
        checked_blocks++;
        continue;
      end
      known = 1'b1;
      for (int dr = -1; dr <= 1; dr++) begin
        for (int dc = -1; dc <= 1; dc++) begin
          if (column + dc < 0 || column + dc >= width || row + dr < 0 || row + dr >= height) neighbour = block;
          else neighbour = block + dr * width + dc;
          known &= field_known[reference_slot][neighbour];
          vx[3 * (dr + 1) + dc + 1] = field_intra[reference_slot][neighbour] ? 0 : field_vx[reference_slot][neighbour];
          vy[3 * (dr + 1) + dc + 1] = field_intra[reference_slot][neighbour] ? 0 : field_vy[reference_slot][neighbour];
        end
      end
      if (!known) begin
        field_known[slot][block] = 1'b0;
        unchecked_blocks++;
        continue;
      end
      mx = median9(vx);
      my = median9(vy);
      qx = clamp(64 * column + mx, 0, 4 * (16 * width - 17));
      qy = clamp(64 * row + my, 0, 4 * (16 * height - 17));
      for (int line = 0; line < 24; line++) begin
        expected = concealed_line(picture, block, line, qx, qy);
        seen = read_line(line_address(picture, block, line) >> 4);
        if (seen !== expected)
          fail($sformatf("tag %0d macroblock %0d (vector %0d,%0d) line %0d is %032h, expected %032h",
                         pic_tag[picture], block, mx, my, line, seen, expected));
      end
      checked_blocks++;
      field_vx[slot][block] = mx;
      field_vy[slot][block] = my;
      field_intra[slot][block] = 1'b0;
      field_known[slot][block] = pic_state[picture][block] == 0;
    end
  endfunction

  logic [31:0] release_expected [$];

  function automatic void model_release(logic [31:0] data);
    int picture;
    int damaged;
    logic [31:0] expected;
    logic [31:0] mask;
    $display("cycle %0d: release tag %0d damaged %0d concealed %0d flags %04b", cycle, data[3:0], data[15:4], data[27:16], data[31:28]);
    if (replay_on) begin
      if (release_expected.size() == 0) fail($sformatf("release token %08h beyond those that the case expects", data));
      else if (data !== release_expected[0]) fail($sformatf("release token %08h, the case expects %08h", data, release_expected[0]));
      if (release_expected.size() > 0) void'(release_expected.pop_front());
      return;
    end
    if (!model_on) return;
    picture = head_picture;
    if (picture >= picture_total) begin
      fail($sformatf("release token %08h with no unreleased picture", data));
      return;
    end
    if (!pic_closed[picture]) fail($sformatf("tag %0d released before it was closed", pic_tag[picture]));
    if (pic_done_count[picture] != pic_missing_count[picture])
      fail($sformatf("tag %0d released with %0d of %0d missing macroblocks concealed", pic_tag[picture],
                     pic_done_count[picture], pic_missing_count[picture]));
    damaged = 0;
    for (int block = 0; block < picture_size(picture); block++) begin
      if (final_state(picture, block) == 0) begin
        fail($sformatf("tag %0d released with macroblock %0d neither decoded nor concealed", pic_tag[picture], block));
        break;
      end
      if (final_state(picture, block) >= 2) damaged++;
    end
    expected = {pic_dropped[picture], pic_bus_error[picture], pic_first[picture], pic_late[picture],
                12'(pic_missing_count[picture]), 12'(damaged), 4'(pic_tag[picture])};
    mask = '1;
    if (pic_late_unsure[picture]) mask[28] = 1'b0;
    // Whether a first picture without losses carries no_reference is open.
    if (pic_missing_count[picture] == 0) mask[29] = 1'b0;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("release token %08h (tag %0d damaged %0d concealed %0d flags %04b), expected %08h (tag %0d damaged %0d concealed %0d flags %04b)",
                     data, data[3:0], data[15:4], data[27:16], data[31:28],
                     expected, expected[3:0], expected[15:4], expected[27:16], expected[31:28]));
    if (!pic_first[picture] && pic_read_beats[picture] != 52 * pic_missing_count[picture])
      fail($sformatf("tag %0d read %0d beats for %0d concealed macroblocks", pic_tag[picture],
                     pic_read_beats[picture], pic_missing_count[picture]));
    check_concealment(picture);
    head_picture++;
    expect_released++;
  endfunction

  task automatic check_counter(input logic [15:0] address, input string name, input int expected, input int spare);
    logic [31:0] data;
    register_read(address, data);
    if (spare != 0) $display("%s is %0d, %0d to %0d allowed", name, data, expected & 32'hFFFF, (expected + spare) & 32'hFFFF);
    if (data > 32'hFFFF || int'(data) < (expected & 32'hFFFF) || int'(data) > ((expected + spare) & 32'hFFFF)) begin
      if (spare == 0) fail($sformatf("%s is %0d, expected %0d", name, data, expected & 32'hFFFF));
      else fail($sformatf("%s is %0d, expected %0d to %0d", name, data, expected & 32'hFFFF, (expected + spare) & 32'hFFFF));
    end
  endtask

  task automatic check_counters();
    logic [15:0] addresses [11];
    string names [11];
    int expected [11];
    int spare [11];
    addresses = '{PICTURES_RELEASED_ADDRESS, TOKENS_DROPPED_ADDRESS, TAG_ERRORS_ADDRESS, FORMAT_ERRORS_ADDRESS,
                  ENTRIES_DISCARDED_ADDRESS, ENTRIES_IGNORED_ADDRESS, LATE_CONCEALS_ADDRESS, READ_ERRORS_ADDRESS,
                  WRITE_ERRORS_ADDRESS, CONCEALED_ADDRESS, DEADLINE_ROWS_ADDRESS};
    names = '{"PICTURES_RELEASED", "TOKENS_DROPPED", "TAG_ERRORS", "FORMAT_ERRORS", "ENTRIES_DISCARDED", "ENTRIES_IGNORED",
              "LATE_CONCEALS", "READ_ERRORS", "WRITE_ERRORS", "MACROBLOCKS_CONCEALED", "DEADLINE_ROWS"};
    expected = '{expect_released, expect_tokens_dropped, expect_tag_errors, expect_format_errors, expect_entries_discarded,
                 expect_entries_ignored, expect_late_conceals, injected_read_errors, injected_write_errors,
                 expect_concealed, expect_deadline_rows};
    spare = '{0, spare_tokens_dropped, 0, 0, 0, spare_entries_ignored, spare_late_conceals, 0, 0, 0, 0};
    for (int index = 0; index < 11; index++) check_counter(addresses[index], names[index], expected[index], spare[index]);
  endtask

  // RUN HELPERS
  task automatic configure(input int width, input int height, input bit enable);
    int stride;
    logic [31:0] luma_base;
    stride = 16 * width + 48;
    register_write(PIC_SIZE_ADDRESS, {18'd0, 6'(height), 1'b0, 7'(width)});
    register_write(STRIDE_ADDRESS, 32'(stride));
    for (int buffer = 0; buffer < 4; buffer++) begin
      // Odd offsets put the 4 KB boundaries at a different place in every buffer.
      luma_base = 32'h1000_0000 + buffer * 32'h0040_0000 + buffer * 32'h7A0;
      register_write(LUMA_BASE_ADDRESS + 16'(4 * buffer), luma_base);
      register_write(CHROMA_BASE_ADDRESS + 16'(4 * buffer), luma_base + 32'h0020_0340);
    end
    if (enable) register_write(CONTROL_ADDRESS, 32'd1);
  endtask

  function automatic logic [47:0] random_entry(int tag, int block, int intra_percent, int range_x, int range_y);
    logic [47:0] entry;
    entry = make_entry(tag, block, random_range(-range_x, range_x), random_range(-range_y, range_y),
                       random_range(0, 3), chance(intra_percent));
    entry[31] = chance(10);
    return entry;
  endfunction

  task automatic queue_entries(input int tag, input int from, input int to, input int intra_percent);
    for (int block = from; block <= to; block++) entry_queue.push_back(random_entry(tag, block, intra_percent, 40, 24));
  endtask

  task automatic wait_for_releases(input int count, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (releases_taken < count) begin
      @(posedge clk);
      if (cycle > deadline) timed_out($sformatf("release %0d (%0d taken)", count, releases_taken));
    end
  endtask

  task automatic wait_for_tokens(input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (token_queue.size() > 0 || tok_valid) begin
      @(posedge clk);
      if (cycle > deadline) timed_out("the token queue to drain");
    end
  endtask

  task automatic wait_for_entries(input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (entry_queue.size() > 0 || mf_valid) begin
      @(posedge clk);
      if (cycle > deadline) timed_out("the entry queue to drain");
    end
  endtask

  task automatic wait_for_picture(input int picture, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (picture_total <= picture) begin
      @(posedge clk);
      if (cycle > deadline) timed_out($sformatf("picture %0d to open", picture));
    end
  endtask

  // Ends a run: no stray release or transfer, and the counters agree with the model.
  task automatic settle_and_check(input int idle);
    logic [31:0] latency;
    wait_cycles(idle);
    if (rel_valid) fail("a release token is offered that the model does not expect");
    if (read_queue.size() > 0 || response_queue.size() > 0 || write_address_queue.size() > 0 || write_data_queue.size() > 0)
      fail("frame-store transfers are still open at the end");
    check_counters();
    register_read(VECTOR_LATENCY_ADDRESS, latency);
    if (latency > 13) fail($sformatf("VECTOR_LATENCY_MAX is %0d, the goal is at most 13", latency));
    $display("VECTOR_LATENCY_MAX %0d", latency);
    $display("checked %0d concealed macroblocks, %0d left unchecked (vector unknown to the bench), %0d reads split at 4 KB",
             checked_blocks, unchecked_blocks, split_reads);
  endtask

  // Gives each 3 x 3 tile one entry, so that its centre conceals with exactly that vector. The
  // vectors are picked where the division by the distance rounds within 16/16384 of a step, on
  // either side of it.
  function automatic int rounding_edge(int distance, int limit, bit below);
    int value;
    int remainder;
    value = random_range(-limit, limit);
    for (int step = 0; step < 4 * limit; step++) begin
      remainder = (value * reciprocal(distance) + 8192) & 16383;
      if (below ? remainder >= 16384 - 16 : remainder < 16) return value;
      value = (value >= limit) ? -limit : value + 1;
    end
    return value;
  endfunction

  task automatic queue_rounding_tiles(input int tag, input int width, input int height);
    int mvx [BLOCKS];
    int mvy [BLOCKS];
    int distance [BLOCKS];
    bit intra [BLOCKS];
    int tile;
    for (int block = 0; block < width * height; block++) begin
      tile = (block / width / 3) * ((width + 2) / 3) + (block % width) / 3;
      if ((block % width) % 3 == 0 && (block / width) % 3 == 0) begin
        distance[tile] = random_range(2, 15);
        mvx[tile] = rounding_edge(distance[tile], 40 * distance[tile], tile % 2 == 1);
        mvy[tile] = rounding_edge(distance[tile], 40 * distance[tile], tile % 4 >= 2);
        intra[tile] = chance(15);
      end
      entry_queue.push_back(make_entry(tag, block, mvx[tile], mvy[tile], distance[tile], intra[tile]));
    end
  endtask

  // RUN: WORKLOAD
  int workload_width = 20;
  int workload_height = 12;

  task automatic run_workload();
    int width;
    int height;
    int size;
    real conceal_cycles;
    real worst_conceal;
    real map_cycles;
    real worst_map;
    logic [31:0] latency;
    width = workload_width;
    height = workload_height;
    size = width * height;
    model_on = 1'b1;
    read_latency_min = 1;
    read_latency_max = 32;
    write_latency_min = 1;
    write_latency_max = 32;
    arready_percent = 100;
    awready_percent = 100;
    wready_percent = 100;
    token_gap_percent = 0;
    entry_gap_percent = 0;
    rel_ready_percent = 100;
    configure(width, height, 1'b1);

    // One picture received, two wholly lost, one received, one half lost
    token_queue.push_back(make_token(COMPLETION, 0, 0, size - 1));
    token_queue.push_back(make_token(LOSS, 1, 0, size - 1));
    token_queue.push_back(make_token(LOSS, 2, 0, size - 1));
    token_queue.push_back(make_token(COMPLETION, 3, 0, size - 1));
    token_queue.push_back(make_token(LOSS, 4, 0, size / 2 - 1));
    token_queue.push_back(make_token(COMPLETION, 4, size / 2, size - 1));
    token_queue.push_back(make_token(PICTURE_END, 4, 0, 0));
    queue_rounding_tiles(0, width, height);
    wait_for_releases(1, 40 * size + 20000);

    // Tag 4's entries queue up behind tag 3's, so they stream while tag 4 is concealed.
    queue_rounding_tiles(3, width, height);
    for (int block = size / 2; block < size; block++)
      entry_queue.push_back(make_entry(4, block, random_range(-40, 40), random_range(-24, 24), random_range(1, 3), chance(10)));
    wait_for_releases(5, 200 * size + 20000);
    settle_and_check(200);

    // Figures
    worst_conceal = 0.0;
    for (int picture = 1; picture <= 2; picture++) begin
      conceal_cycles = real'(pic_last_response[picture] - pic_first_read[picture] + 1) / real'(pic_missing_count[picture]);
      if (conceal_cycles > worst_conceal) worst_conceal = conceal_cycles;
    end
    worst_map = 0.0;
    for (int picture = 0; picture <= 3; picture += 3) begin
      map_cycles = real'(pic_last_entry[picture] - pic_first_entry[picture]) / real'(pic_entries[picture] - 1);
      if (map_cycles > worst_map) worst_map = map_cycles;
    end
    register_read(VECTOR_LATENCY_ADDRESS, latency);
    $display("FIGURE conceal_cycles_per_mb %0.2f", worst_conceal);
    $display("FIGURE vector_latency_cycles %0.2f", real'(latency));
    $display("FIGURE map_cycles_per_mb %0.2f", worst_map);
    if (worst_conceal > 64.0) fail($sformatf("%0.2f cycles per concealed macroblock, the goal is 64", worst_conceal));
    // The pipeline schedule puts every vector at cycle 12, one under the goal of 13.
    if (latency != 12) fail($sformatf("vector latency %0d cycles, the schedule gives 12", latency));
    if (worst_map > 4.0) fail($sformatf("%0.2f cycles per map update, the goal is 4", worst_map));
  endtask

  // RUN: CASE REPLAY
  string case_root = "tests/cases";

  function automatic int open_case_file(string case_name, string file_name);
    int handle;
    handle = $fopen({case_root, "/", case_name, "/", file_name}, "r");
    if (handle == 0) fail($sformatf("cannot open %s/%s/%s", case_root, case_name, file_name));
    return handle;
  endfunction

  task automatic load_lines(input string case_name, input string file_name, input bit into_memory);
    int handle;
    logic [31:0] address;
    logic [127:0] data;
    handle = open_case_file(case_name, file_name);
    if (handle == 0) return;
    while ($fscanf(handle, "%h %h", address, data) == 2) begin
      if (address[3:0] != 0) fail($sformatf("%s lists unaligned address %08h", file_name, address));
      if (into_memory) memory[address >> 4] = data;
      else expected_memory[address >> 4] = data;
    end
    $fclose(handle);
  endtask

  task automatic run_case();
    string case_name;
    int handle;
    logic [15:0] address;
    logic [31:0] data;
    logic [47:0] word;
    int expected_releases;
    int mismatches;

    case_name = "basic_conceal";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_root=%s", case_root));
    replay_on = 1'b1;
    unlisted_lines_zero = 1'b1;
    load_lines(case_name, "memory.txt", 1'b1);
    load_lines(case_name, "expect_memory.txt", 1'b0);

    handle = open_case_file(case_name, "expect_release.txt");
    if (handle != 0) begin
      while ($fscanf(handle, "%h", data) == 1) release_expected.push_back(data);
      $fclose(handle);
    end
    expected_releases = release_expected.size();
    if (expected_releases == 0) fail($sformatf("case %s expects no release token", case_name));

    if (failures > 0) return;

    // Register writes first, with ENABLE last, because tokens before ENABLE are dropped
    handle = open_case_file(case_name, "config.txt");
    if (handle != 0) begin
      while ($fscanf(handle, "%h %h", address, data) == 2) register_write(address, data);
      $fclose(handle);
    end
    handle = open_case_file(case_name, "tokens.txt");
    if (handle != 0) begin
      while ($fscanf(handle, "%h", word) == 1) token_queue.push_back(word);
      $fclose(handle);
    end
    handle = open_case_file(case_name, "entries.txt");
    if (handle != 0) begin
      while ($fscanf(handle, "%h", word) == 1) entry_queue.push_back(word);
      $fclose(handle);
    end
    $display("case %s: %0d tokens, %0d entries, %0d releases, %0d lines expected", case_name,
             token_queue.size(), entry_queue.size(), expected_releases, expected_memory.size());
    wait_for_releases(expected_releases, 400000);
    wait_cycles(500);
    if (rel_valid) fail("a release token is offered beyond those that the case expects");
    if (token_queue.size() > 0 || tok_valid) fail($sformatf("%0d tokens were never taken", token_queue.size() + tok_valid));
    if (entry_queue.size() > 0 || mf_valid) fail($sformatf("%0d entries were never taken", entry_queue.size() + mf_valid));
    if (response_queue.size() > 0) fail("write responses are still open");

    mismatches = 0;
    foreach (expected_memory[line]) begin
      if (!written_line.exists(line)) begin
        mismatches++;
        if (mismatches <= 10) fail($sformatf("line %08h was never written", line << 4));
      end else if (memory[line] !== expected_memory[line]) begin
        mismatches++;
        if (mismatches <= 10) fail($sformatf("line %08h is %032h, the case expects %032h", line << 4, memory[line], expected_memory[line]));
      end
    end
    $display("case %s: %0d lines compared, %0d differ", case_name, expected_memory.size(), mismatches);
  endtask

  // RUN: CORE RESET
  // Asserts rst_n between clock edges and releases it at a falling edge, with a token and an
  // entry already offered for the first rising edge after the release.
  task automatic core_reset(input int cycles, input logic [47:0] token, input logic [47:0] entry);
    @(posedge clk);
    #(clk_period_ns * real'(random_range(10, 90)) / 100.0);
    rst_n = 1'b0;
    drivers_flush = 1'b1;
    model_core_reset();
    token_queue.delete();
    entry_queue.delete();
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    drivers_flush = 1'b0;
    tok_valid = 1'b1;
    tok_data = token;
    mf_valid = 1'b1;
    mf_data = entry;
    rst_n = 1'b1;
  endtask

  task automatic run_core_reset();
    logic [31:0] in_flight_data;
    logic [31:0] data;
    bit in_flight_done;
    longint deadline;
    model_on = 1'b1;
    read_latency_min = 1;
    read_latency_max = 20;
    write_latency_min = 1;
    write_latency_max = 20;
    arready_percent = 80;
    awready_percent = 80;
    wready_percent = 80;
    configure(8, 6, 1'b1);

    // Traffic up to the reset
    token_queue.push_back(make_token(COMPLETION, 4, 0, 47));
    token_queue.push_back(make_token(COMPLETION, 5, 0, 9));
    token_queue.push_back(make_token(LOSS, 5, 10, 37));
    token_queue.push_back(make_token(COMPLETION, 5, 38, 47));
    token_queue.push_back(make_token(COMPLETION, 6, 0, 20));
    queue_entries(4, 0, 47, 30);
    wait_for_releases(1, 20000);
    queue_entries(5, 0, 9, 30);
    queue_entries(5, 38, 47, 30);
    queue_entries(6, 0, 20, 30);
    token_gap_percent = 90;
    token_queue.push_back(make_token(COMPLETION, 6, 21, 30));
    token_queue.push_back(make_token(COMPLETION, 6, 31, 47));
    deadline = cycle + 20000;
    while (!(head_picture == 1 && read_outstanding > 0 && response_queue.size() > 0)) begin
      @(posedge clk);
      if (cycle > deadline) timed_out("concealment of tag 5 to be under way");
    end
    wait_cycles(random_range(0, 40));

    // Reset with every port busy
    in_flight_done = 1'b0;
    fork
      begin
        register_read(PIC_SIZE_ADDRESS, in_flight_data);
        in_flight_done = 1'b1;
      end
    join_none
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    core_reset(24, make_token(COMPLETION, 9, 0, 47), make_entry(6, 3, 4, -4, 1, 1'b0));
    token_gap_percent = 0;
    deadline = cycle + 2000;
    while (!in_flight_done) begin
      @(posedge clk);
      if (cycle > deadline) timed_out("the register read that met rst_n");
    end
    if (in_flight_data !== 32'h0000_0608 && in_flight_data !== 32'h0000_2D50)
      fail($sformatf("register read that met rst_n returned 0x%08h", in_flight_data));
    register_check(PIC_SIZE_ADDRESS, 32'h0000_2D50, "PIC_SIZE after rst_n");
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL after rst_n");
    register_check(STATUS_ADDRESS, 32'h0, "STATUS after rst_n");
    register_check(VECTOR_LATENCY_ADDRESS, 32'h0, "VECTOR_LATENCY_MAX after rst_n");
    check_counters();

    // Second reset with the register port idle and an access at the first clk_cfg edge after it
    core_reset(12, make_token(COMPLETION, 6, 21, 47), make_entry(6, 4, 0, 0, 1, 1'b1));
    register_check(ID_ADDRESS, ID_VALUE, "ID in the first access after rst_n");
    register_check(STRIDE_ADDRESS, 32'h0000_0500, "STRIDE after rst_n");

    // Restart: tokens dropped until ENABLE and a token at macroblock 0
    wait_cycles(50);
    configure(8, 6, 1'b1);
    token_queue.push_back(make_token(COMPLETION, 6, 21, 47));
    token_queue.push_back(make_token(COMPLETION, 12, 0, 15));
    token_queue.push_back(make_token(LOSS, 12, 16, 23));
    token_queue.push_back(make_token(COMPLETION, 12, 24, 47));
    token_queue.push_back(make_token(PICTURE_END, 12, 0, 0));
    wait_for_picture(picture_total, 5000);
    queue_entries(12, 0, 15, 30);
    queue_entries(12, 24, 47, 30);
    token_queue.push_back(make_token(COMPLETION, 13, 0, 30));
    token_queue.push_back(make_token(LOSS, 13, 31, 40));
    token_queue.push_back(make_token(COMPLETION, 13, 41, 47));
    token_queue.push_back(make_token(PICTURE_END, 13, 0, 0));
    queue_entries(13, 0, 30, 30);
    queue_entries(13, 41, 47, 30);
    wait_for_releases(releases_taken + 2, 40000);
    settle_and_check(200);
  endtask

  // RUN: REGISTER PORT RESET
  realtime clk_rise = 0.0;
  realtime clk_rise_period = 8.333;

  always @(posedge clk) begin
    clk_rise_period = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  // Time since the last clk rise at a point ahead of now
  function automatic real clk_phase_at(real ahead_ns);
    real offset;
    offset = $realtime + ahead_ns - clk_rise;
    return offset - clk_rise_period * $floor(offset / clk_rise_period);
  endfunction

  task automatic cfg_reset_pulse(input int edges);
    #(real'(random_range(1, 19)));
    rst_cfg_n = 1'b0;
    repeat (edges) @(posedge clk_cfg);
    #(real'(random_range(1, 19)));
    rst_cfg_n = 1'b1;
  endtask

  task automatic run_cfg_reset();
    logic [31:0] data;
    int edges;
    model_on = 1'b1;
    read_latency_min = 1;
    read_latency_max = 24;
    configure(8, 6, 1'b1);
    register_write(LEAD_ADDRESS, 32'd6000);

    token_queue.push_back(make_token(COMPLETION, 0, 0, 47));
    token_queue.push_back(make_token(LOSS, 1, 0, 30));
    token_queue.push_back(make_token(COMPLETION, 1, 31, 47));
    token_queue.push_back(make_token(PICTURE_END, 1, 0, 0));
    queue_entries(0, 0, 47, 30);
    wait_for_releases(1, 20000);
    queue_entries(1, 31, 47, 30);

    // Writes cut by the reset one to three edges after cfg_req rose, each followed by an access
    // at the first edge after the reset
    for (int round = 1; round <= 3; round++) begin
      fork
        register_write(LEAD_ADDRESS, 32'(7000 + round));
      join_none
      do @(posedge clk_cfg); while (cfg_req !== 1'b1);
      repeat (round) @(posedge clk_cfg);
      cfg_abandon = 1'b1;
      cfg_reset_pulse(random_range(2, 6));
      cfg_abandon = 1'b0;
      register_check(ID_ADDRESS, ID_VALUE, "ID in the first access after rst_cfg_n");
      register_read(LEAD_ADDRESS, data);
      if (data != setting_lead && data != 7000 + round) fail($sformatf("LEAD is %0d after a write that met rst_cfg_n", data));
      setting_lead = data;
    end

    // Writes cut by the reset just after the second clk_cfg edge that sees the request, with no
    // clk edge in between. The pin register holds the request back until that edge, so it cannot
    // have crossed and the write must be lost. The request is raised between edges to avoid a race
    // with the edge.
    for (int round = 1; round <= 3; round++) begin
      do @(posedge clk_cfg); while (clk_phase_at(40.0) < 1.0 || clk_phase_at(40.0) > clk_rise_period - 2.0);
      #(2.0);
      cfg_write = 1'b1;
      cfg_addr = LEAD_ADDRESS;
      cfg_wdata = 32'(8000 + round);
      cfg_req = 1'b1;
      repeat (2) @(posedge clk_cfg);
      #(0.5);
      rst_cfg_n = 1'b0;
      cfg_req = 1'b0;
      repeat (random_range(2, 6)) @(posedge clk_cfg);
      #(real'(random_range(1, 19)));
      rst_cfg_n = 1'b1;
      register_read(LEAD_ADDRESS, data);
      if (data != setting_lead)
        fail($sformatf("LEAD is %0d after a write cut by rst_cfg_n before a clk edge could see its request, expected %0d",
                       data, setting_lead));
    end

    // A request that stands across the end of the reset
    @(posedge clk_cfg);
    cfg_write <= 1'b0;
    cfg_addr <= PIC_SIZE_ADDRESS;
    cfg_req <= 1'b1;
    repeat (random_range(1, 4)) @(posedge clk_cfg);
    cfg_reset_pulse(random_range(2, 6));
    edges = 0;
    do begin
      @(posedge clk_cfg);
      if (++edges > 200) timed_out("cfg_ack of the request that stood across rst_cfg_n");
    end while (cfg_ack !== 1'b1);
    if (cfg_rdata !== 32'h0000_0608) fail($sformatf("PIC_SIZE read across rst_cfg_n returned 0x%08h", cfg_rdata));
    cfg_req <= 1'b0;
    do @(posedge clk_cfg); while (cfg_ack !== 1'b0);

    if (releases_taken > 1) fail("tag 1 was released before the register port resets, so they did not meet a busy core");
    wait_for_releases(2, 40000);
    register_check(CONTROL_ADDRESS, 32'h1, "CONTROL after rst_cfg_n");
    register_check(PIC_SIZE_ADDRESS, 32'h0000_0608, "PIC_SIZE after rst_cfg_n");
    settle_and_check(200);
  endtask

  // RUN: TRACKER LIMITS
  task automatic run_tracker_limits();
    int waited;
    model_on = 1'b1;
    read_latency_min = 1;
    read_latency_max = 16;
    token_gap_percent = 20;
    configure(12, 6, 1'b1);

    // Tag 0 whole
    token_queue.push_back(make_token(COMPLETION, 0, 0, 71));
    queue_entries(0, 0, 71, 20);

    // Tag 1: a gap before a loss, an overlap, a repeat and malformed tokens
    token_queue.push_back(make_token(COMPLETION, 1, 0, 9));
    token_queue.push_back(make_token(LOSS, 1, 20, 29));
    token_queue.push_back(make_token(COMPLETION, 1, 30, 39));
    token_queue.push_back(make_token(LOSS, 1, 35, 45));
    token_queue.push_back(make_token(COMPLETION, 1, 40, 50));
    token_queue.push_back(make_token(COMPLETION, 1, 0, 9));
    token_queue.push_back(make_token(3, 1, 51, 52));
    token_queue.push_back(make_token(COMPLETION, 1, 53, 51));
    token_queue.push_back(make_token(COMPLETION, 1, 51, 72));
    token_queue.push_back(make_token(COMPLETION, 1, 51, 60) | 48'h04_0000_0000);
    token_queue.push_back(make_token(COMPLETION, 1, 51, 60) | 48'h00_0400_0000);
    token_queue.push_back(make_token(COMPLETION, 1, 51, 71));
    token_queue.push_back(make_token(PICTURE_END, 1, 0, 0));
    wait_for_releases(1, 20000);
    // A late entry of tag 0, released, ahead of the entries of tag 1 (entries come in picture order)
    entry_queue.push_back(make_entry(0, 6, 8, 8, 1, 1'b0));
    queue_entries(1, 0, 9, 20);
    queue_entries(1, 30, 39, 20);
    queue_entries(1, 46, 71, 20);
    entry_queue.push_back(make_entry(1, 72, 0, 0, 1, 1'b1));
    entry_queue.push_back(make_entry(1, 5, 8, 8, 1, 1'b0));

    // Tag 2: 33 ranges while tag 1 is held back, so the scheduler takes none
    rel_hold = 1'b1;
    token_gap_percent = 0;
    wait_for_tokens(20000);
    wait_for_entries(20000);
    for (int index = 0; index < 33; index++) begin
      token_queue.push_back(make_token(COMPLETION, 2, 2 * index, 2 * index));
      token_queue.push_back(make_token(LOSS, 2, 2 * index + 1, 2 * index + 1));
    end
    waited = 0;
    while (token_queue.size() > 0 || tok_data !== make_token(LOSS, 2, 65, 65) || tok_ready !== 1'b0) begin
      @(posedge clk);
      if (++waited > 5000) timed_out("the token of a 33rd range to be held");
    end
    repeat (300) begin
      @(posedge clk);
      if (tok_ready !== 1'b0) fail("tok_ready is high while the open picture holds 32 ranges and none can be scheduled");
    end
    if (!pic_missing[picture_total - 1][63] || pic_missing[picture_total - 1][65])
      fail("the bench lost track of the 33rd range");
    rel_hold = 1'b0;
    wait_for_tokens(20000);
    token_queue.push_back(make_token(COMPLETION, 2, 66, 71));
    token_queue.push_back(make_token(PICTURE_END, 2, 0, 0));
    wait_for_releases(2, 20000);
    for (int index = 0; index <= 32; index++) entry_queue.push_back(random_entry(2, 2 * index, 20, 40, 24));
    queue_entries(2, 66, 71, 20);

    // Tag 4 skips tag 3: a tag error and a restart without predecessor
    token_queue.push_back(make_token(COMPLETION, 4, 0, 29));
    token_queue.push_back(make_token(LOSS, 4, 30, 39));
    token_queue.push_back(make_token(COMPLETION, 4, 40, 71));
    token_queue.push_back(make_token(PICTURE_END, 4, 0, 0));
    wait_for_tokens(20000);
    queue_entries(4, 0, 29, 20);
    queue_entries(4, 40, 71, 20);
    wait_for_releases(4, 30000);

    // Tag 5, then a repeated tag and two stale ones
    token_queue.push_back(make_token(COMPLETION, 5, 0, 40));
    token_queue.push_back(make_token(COMPLETION, 4, 0, 5));
    token_queue.push_back(make_token(LOSS, 2, 10, 20));
    token_queue.push_back(make_token(COMPLETION, 3, 0, 71));
    token_queue.push_back(make_token(LOSS, 5, 41, 50));
    token_queue.push_back(make_token(COMPLETION, 5, 51, 71));
    token_queue.push_back(make_token(PICTURE_END, 5, 0, 0));
    queue_entries(5, 0, 40, 20);
    queue_entries(5, 51, 71, 20);
    wait_for_releases(5, 40000);

    // A tag error with both slots free, then the next picture
    token_queue.push_back(make_token(LOSS, 9, 0, 9));
    token_queue.push_back(make_token(COMPLETION, 9, 10, 71));
    token_queue.push_back(make_token(PICTURE_END, 9, 0, 0));
    wait_for_tokens(20000);
    queue_entries(9, 10, 71, 20);
    token_queue.push_back(make_token(COMPLETION, 10, 0, 60));
    token_queue.push_back(make_token(LOSS, 10, 61, 71));
    token_queue.push_back(make_token(PICTURE_END, 10, 0, 0));
    queue_entries(10, 0, 60, 20);
    wait_for_releases(7, 40000);
    settle_and_check(200);
  endtask

  // RUN: QUEUE TIMING
  // Not among the sign-off runs. The mutant runs use it to keep tokens waiting on
  // a full range queue while the scheduler starts on a new head picture.
  task automatic run_queue_timing();
    model_on = 1'b1;
    configure(30, 9, 1'b1);

    // Tags 0 and 1 whole; tag 1 stays unreleased
    token_queue.push_back(make_token(COMPLETION, 0, 0, 269));
    queue_entries(0, 0, 269, 20);
    token_queue.push_back(make_token(COMPLETION, 1, 0, 269));
    queue_entries(1, 0, 269, 20);
    wait_for_releases(1, 20000);
    rel_hold = 1'b1;
    wait_for_tokens(20000);
    wait_for_entries(20000);

    // Tag 2: 45 ranges of five lost macroblocks, of which 13 wait for the queue
    for (int index = 0; index < 45; index++) begin
      token_queue.push_back(make_token(LOSS, 2, 6 * index, 6 * index + 4));
      token_queue.push_back(make_token(COMPLETION, 2, 6 * index + 5, 6 * index + 5));
    end
    token_queue.push_back(make_token(PICTURE_END, 2, 0, 0));
    wait_cycles(600);
    if (tok_ready !== 1'b0 || token_queue.size() == 0) fail("the tokens of tag 2 are not held behind a full range queue");
    rel_hold = 1'b0;
    wait_for_tokens(40000);
    for (int index = 0; index < 45; index++) entry_queue.push_back(random_entry(2, 6 * index + 5, 20, 40, 24));
    wait_for_releases(3, 40000);
    settle_and_check(200);
  endtask

  // RUN: ROW DEADLINES
  task automatic wait_until_cycle(input longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic run_deadlines();
    longint start;
    model_on = 1'b1;
    read_latency_min = 1;
    read_latency_max = 16;
    configure(8, 4, 1'b0);
    register_write(LEAD_ADDRESS, 32'd100);
    register_check(LEAD_ADDRESS, LEAD_MINIMUM, "LEAD after a write below its minimum");
    register_write(DISPLAY_DELAY_ADDRESS, 32'd6000);
    register_write(ROW_TIME_ADDRESS, 32'd2000);
    register_write(CONTROL_ADDRESS, 32'd1);

    // Tag 0 has no start pulse, so no deadlines
    token_queue.push_back(make_token(COMPLETION, 0, 0, 31));
    queue_entries(0, 0, 31, 20);

    // Tag 1 loses its tail: rows 2 and 3 are declared missing, a late token is dropped
    token_queue.push_back(make_token(COMPLETION, 1, 0, 15));
    wait_for_picture(1, 5000);
    queue_entries(1, 0, 15, 20);
    display_start(1);
    start = cycle;
    wait_until_cycle(start + 6000 - LEAD_MINIMUM + 2 * 2000 + 600);
    check_counter(DEADLINE_ROWS_ADDRESS, "DEADLINE_ROWS after row 2 fell due less LEAD", expect_deadline_rows, 0);
    if (expect_deadline_rows != 1) fail("the bench expected one declaration by now");
    wait_until_cycle(start + 6000 - LEAD_MINIMUM + 3 * 2000 + 600);
    check_counter(DEADLINE_ROWS_ADDRESS, "DEADLINE_ROWS after row 3 fell due less LEAD", expect_deadline_rows, 0);
    token_queue.push_back(make_token(COMPLETION, 1, 24, 31));
    token_queue.push_back(make_token(PICTURE_END, 1, 0, 0));
    wait_for_releases(2, 20000);

    // Tag 2 has a late slice: row 2 arrives after its declaration, row 3 just before its own
    token_queue.push_back(make_token(COMPLETION, 2, 0, 15));
    wait_for_picture(2, 5000);
    queue_entries(2, 0, 15, 20);
    display_start(2);
    start = cycle;
    wait_until_cycle(start + 6000 - LEAD_MINIMUM + 2 * 2000 + 400);
    token_queue.push_back(make_token(COMPLETION, 2, 16, 23));
    wait_until_cycle(start + 6000 - LEAD_MINIMUM + 3 * 2000 - 400);
    token_queue.push_back(make_token(COMPLETION, 2, 24, 31));
    token_queue.push_back(make_token(PICTURE_END, 2, 0, 0));
    wait_for_tokens(2000);
    queue_entries(2, 24, 31, 20);

    // Tag 3 loses its head after its start pulse, and tag 2 is held back until rows 0 and 1 are due.
    // Tag 4, without a start pulse, is open while tag 3 is concealed late.
    rel_hold = 1'b1;
    display_start(3);
    start = cycle;
    token_queue.push_back(make_token(COMPLETION, 3, 16, 31));
    token_queue.push_back(make_token(PICTURE_END, 3, 0, 0));
    wait_for_picture(3, 500);
    queue_entries(3, 16, 31, 20);
    token_queue.push_back(make_token(COMPLETION, 4, 0, 31));
    token_queue.push_back(make_token(PICTURE_END, 4, 0, 0));
    wait_until_cycle(start + 6000 + 2000 + 500);
    rel_hold = 1'b0;
    wait_for_picture(4, 2000);
    queue_entries(4, 0, 31, 20);
    wait_for_releases(5, 20000);
    settle_and_check(200);
  endtask

  // RUN: REGISTERS AND ERRORS
  typedef struct {
    logic [15:0] address;
    string name;
    logic [31:0] reset;
    logic [31:0] writable;
  } register_t;

  task automatic run_registers_and_errors();
    register_t registers [$];
    logic [15:0] unmapped [$];
    logic [31:0] lead_values [6];
    logic [31:0] data;
    longint request_tokens;
    longint acknowledged_tokens;
    int size;

    registers.push_back('{ID_ADDRESS, "ID", ID_VALUE, 32'h0});
    registers.push_back('{CONTROL_ADDRESS, "CONTROL", 32'h0, 32'h1});
    registers.push_back('{STATUS_ADDRESS, "STATUS", 32'h0, 32'h0});
    registers.push_back('{STRIDE_ADDRESS, "STRIDE", 32'h500, 32'hFFF0});
    for (int buffer = 0; buffer < 4; buffer++) begin
      registers.push_back('{LUMA_BASE_ADDRESS + 16'(4 * buffer), $sformatf("LUMA_BASE[%0d]", buffer), 32'h0, 32'hFFFF_FFF0});
      registers.push_back('{CHROMA_BASE_ADDRESS + 16'(4 * buffer), $sformatf("CHROMA_BASE[%0d]", buffer), 32'h0, 32'hFFFF_FFF0});
    end
    registers.push_back('{DISPLAY_DELAY_ADDRESS, "DISPLAY_DELAY", 32'h0, 32'h00FF_FFFF});
    registers.push_back('{ROW_TIME_ADDRESS, "ROW_TIME", 32'h0, 32'h000F_FFFF});
    registers.push_back('{PICTURES_RELEASED_ADDRESS, "PICTURES_RELEASED", 32'h0, 32'hFFFF});
    registers.push_back('{TOKENS_DROPPED_ADDRESS, "TOKENS_DROPPED", 32'h0, 32'hFFFF});
    registers.push_back('{TAG_ERRORS_ADDRESS, "TAG_ERRORS", 32'h0, 32'hFFFF});
    registers.push_back('{FORMAT_ERRORS_ADDRESS, "FORMAT_ERRORS", 32'h0, 32'hFFFF});
    registers.push_back('{ENTRIES_DISCARDED_ADDRESS, "ENTRIES_DISCARDED", 32'h0, 32'hFFFF});
    registers.push_back('{ENTRIES_IGNORED_ADDRESS, "ENTRIES_IGNORED", 32'h0, 32'hFFFF});
    registers.push_back('{LATE_CONCEALS_ADDRESS, "LATE_CONCEALS", 32'h0, 32'hFFFF});
    registers.push_back('{READ_ERRORS_ADDRESS, "READ_ERRORS", 32'h0, 32'hFFFF});
    registers.push_back('{WRITE_ERRORS_ADDRESS, "WRITE_ERRORS", 32'h0, 32'hFFFF});
    registers.push_back('{CONCEALED_ADDRESS, "MACROBLOCKS_CONCEALED", 32'h0, 32'hFFFF});
    registers.push_back('{DEADLINE_ROWS_ADDRESS, "DEADLINE_ROWS", 32'h0, 32'hFFFF});
    registers.push_back('{VECTOR_LATENCY_ADDRESS, "VECTOR_LATENCY_MAX", 32'h0, 32'h0});
    unmapped = '{16'h000C, 16'h0018, 16'h001C, 16'h0006, 16'h004C, 16'h0050, 16'h007C, 16'h00AC,
                 16'h00B4, 16'h0100, 16'h4010, 16'h8000, 16'hFFFC};
    lead_values = '{32'd0, 32'd5119, 32'd5120, 32'd5121, 32'h000F_FFFF, 32'hFFF0_0000};
    model_on = 1'b1;

    // Reset values, then every writable bit both ways
    foreach (registers[index]) register_check(registers[index].address, registers[index].reset, registers[index].name);
    register_check(PIC_SIZE_ADDRESS, 32'h2D50, "PIC_SIZE");
    register_check(LEAD_ADDRESS, LEAD_MINIMUM, "LEAD");
    foreach (registers[index]) begin
      register_write(registers[index].address, 32'hFFFF_FFFF);
      register_check(registers[index].address, registers[index].writable | (registers[index].reset & ~registers[index].writable),
                     registers[index].name);
      register_write(registers[index].address, 32'h0);
      register_check(registers[index].address, registers[index].reset & ~registers[index].writable, registers[index].name);
    end
    register_write(CONCEALED_ADDRESS, 32'hA5C3);
    register_check(CONCEALED_ADDRESS, 32'hA5C3, "MACROBLOCKS_CONCEALED");
    register_write(CONCEALED_ADDRESS, 32'h0);
    foreach (unmapped[index]) begin
      register_write(unmapped[index], 32'hFFFF_FFFF);
      register_check(unmapped[index], 32'h0, $sformatf("unmapped 0x%04h", unmapped[index]));
    end
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL after writes to unmapped addresses");
    register_check(DISPLAY_DELAY_ADDRESS, 32'h0, "DISPLAY_DELAY after writes to unmapped addresses");

    // Picture size and LEAD rules
    register_write(PIC_SIZE_ADDRESS, 32'h0000_0C14);
    register_check(PIC_SIZE_ADDRESS, 32'h0000_0C14, "PIC_SIZE 20 x 12");
    register_write(PIC_SIZE_ADDRESS, 32'h0000_0500);
    register_write(PIC_SIZE_ADDRESS, 32'h0000_0551);
    register_write(PIC_SIZE_ADDRESS, 32'h0000_0010);
    register_write(PIC_SIZE_ADDRESS, 32'h0000_2E10);
    register_check(PIC_SIZE_ADDRESS, 32'h0000_0C14, "PIC_SIZE after out-of-range writes");
    register_write(PIC_SIZE_ADDRESS, 32'hFFFF_ED50);
    register_check(PIC_SIZE_ADDRESS, 32'h0000_2D50, "PIC_SIZE 80 x 45 with stray bits");
    register_write(PIC_SIZE_ADDRESS, 32'h0000_0101);
    register_check(PIC_SIZE_ADDRESS, 32'h0000_0101, "PIC_SIZE 1 x 1");
    foreach (lead_values[index]) begin
      register_write(LEAD_ADDRESS, lead_values[index]);
      register_check(LEAD_ADDRESS, (lead_values[index][19:0] < LEAD_MINIMUM) ? LEAD_MINIMUM : {12'h0, lead_values[index][19:0]},
                     $sformatf("LEAD after writing 0x%0h", lead_values[index]));
    end

    // Counters wrap, and a write meets a stream of events
    register_write(TOKENS_DROPPED_ADDRESS, 32'hFFFF);
    token_queue.push_back(make_token(COMPLETION, 0, 0, 0));
    wait_for_tokens(100);
    register_check(TOKENS_DROPPED_ADDRESS, 32'h0, "TOKENS_DROPPED after wrapping");
    for (int index = 0; index < 400; index++) token_queue.push_back(make_token(COMPLETION, 0, 0, 0));
    wait_cycles(20);
    request_tokens = tokens_taken;
    register_write(TOKENS_DROPPED_ADDRESS, 32'h0);
    acknowledged_tokens = tokens_taken;
    token_queue.delete();
    wait_for_tokens(100);
    register_read(TOKENS_DROPPED_ADDRESS, data);
    // The write lands between the request and the acknowledge, and every cycle carries an event.
    if (data < tokens_taken - acknowledged_tokens || data > tokens_taken - request_tokens || data == 0)
      fail($sformatf("TOKENS_DROPPED is %0d after a write of 0 during a token every cycle, expected %0d to %0d",
                     data, tokens_taken - acknowledged_tokens, tokens_taken - request_tokens));
    if (acknowledged_tokens - request_tokens < 4) fail("tokens did not stream while the counter was written");
    expect_tokens_dropped = int'(data);

    // Error responses and backpressure on every channel
    size = 12 * 4;
    read_latency_min = 1;
    read_latency_max = 40;
    write_latency_min = 1;
    write_latency_max = 40;
    arready_percent = 60;
    rvalid_percent = 70;
    awready_percent = 60;
    wready_percent = 50;
    bvalid_percent = 70;
    rel_ready_percent = 30;
    token_gap_percent = 30;
    entry_gap_percent = 30;
    configure(12, 4, 1'b1);
    register_check(STATUS_ADDRESS, 32'h0, "STATUS before the first picture");
    token_queue.push_back(make_token(COMPLETION, 7, 0, size - 1));
    queue_entries(7, 0, size - 1, 30);
    wait_for_tokens(2000);
    register_read(STATUS_ADDRESS, data);
    if ((data & 32'hF1F3) !== 32'h7073) fail($sformatf("STATUS is 0x%08h with tag 7 open, expected 0x7073 in the defined fields", data));
    token_queue.push_back(make_token(LOSS, 8, 0, 20));
    token_queue.push_back(make_token(COMPLETION, 8, 21, size - 1));
    token_queue.push_back(make_token(PICTURE_END, 8, 0, 0));
    wait_for_releases(1, 20000);
    wait_for_tokens(2000);
    register_read(STATUS_ADDRESS, data);
    if ((data & 32'hF103) !== 32'h8101)
      fail($sformatf("STATUS is 0x%08h with tag 8 closed and oldest", data));
    queue_entries(8, 21, size - 1, 30);
    rresp_error_percent = 3;
    bresp_error_percent = 3;
    rlast_error_percent = 5;
    wait_for_releases(2, 40000);
    rresp_error_percent = 0;
    bresp_error_percent = 0;
    rlast_error_percent = 0;
    if (injected_read_errors == 0 || injected_write_errors == 0) fail("the run injected no read or no write error");
    token_queue.push_back(make_token(LOSS, 9, 0, size - 1));
    token_queue.push_back(make_token(PICTURE_END, 9, 0, 0));
    wait_for_releases(3, 40000);
    settle_and_check(300);
  endtask

  // RUN: FIELD AND MAP
  task automatic run_field_and_map();
    int held;
    model_on = 1'b1;
    read_latency_max = 16;
    write_latency_max = 16;
    configure(12, 3, 1'b1);

    // Tag 0 whole and intra
    token_queue.push_back(make_token(COMPLETION, 0, 0, 35));
    for (int block = 0; block < 36; block++) entry_queue.push_back(make_entry(0, block, 0, 0, 1, 1'b1));

    // Tag 1 loses column 11 in rows 0 and 1
    token_queue.push_back(make_token(COMPLETION, 1, 0, 10));
    token_queue.push_back(make_token(LOSS, 1, 11, 11));
    token_queue.push_back(make_token(COMPLETION, 1, 12, 22));
    token_queue.push_back(make_token(LOSS, 1, 23, 23));
    token_queue.push_back(make_token(COMPLETION, 1, 24, 35));
    for (int block = 0; block < 36; block++)
      if (block != 11 && block != 23) entry_queue.push_back(make_entry(1, block, 0, 0, 1, 1'b1));

    // Tag 2: footprints of macroblocks 7 and 19 end in column 8. Columns 8 to 11 share a map
    // word, so the damage in column 11 must not reach them.
    token_queue.push_back(make_token(COMPLETION, 2, 0, 35));
    for (int block = 0; block < 36; block++) begin
      if (block == 7) entry_queue.push_back(make_entry(2, block, 16, 0, 1, 1'b0));
      else if (block == 19) entry_queue.push_back(make_entry(2, block, 37, 0, 1, 1'b0));
      else entry_queue.push_back(make_entry(2, block, 0, 0, 1, 1'b1));
    end

    // Tag 3 loses the even columns of row 2. The odd entries of that row go first, so each is
    // stored before the concealed write-back of its even neighbour, which shares its
    // motion-field word.
    token_queue.push_back(make_token(COMPLETION, 3, 0, 23));
    for (int column = 0; column < 12; column += 2) begin
      token_queue.push_back(make_token(LOSS, 3, 24 + column, 24 + column));
      token_queue.push_back(make_token(COMPLETION, 3, 25 + column, 25 + column));
    end
    token_queue.push_back(make_token(PICTURE_END, 3, 0, 0));
    for (int column = 1; column < 12; column += 2) entry_queue.push_back(make_entry(3, 24 + column, 24, -12, 1, 1'b0));
    for (int block = 0; block < 24; block++) entry_queue.push_back(make_entry(3, block, 24, -12, 1, 1'b0));

    // Tag 4 wholly lost, then stale tokens of tag 3, still held, and of tag 0, four behind
    token_queue.push_back(make_token(LOSS, 4, 0, 35));
    token_queue.push_back(make_token(COMPLETION, 3, 0, 0));
    token_queue.push_back(make_token(COMPLETION, 0, 0, 0));
    token_queue.push_back(make_token(PICTURE_END, 4, 0, 0));
    wait_for_tokens(40000);
    held = picture_total - 2;
    if (pic_tag[held] != 3 || !pic_dropped[held] || head_picture != held)
      fail("tag 3 was released before its stale token and the entries of tag 6 arrived");

    // Tag 6 skips tag 5 and restarts without predecessor while tag 4 is still held. Its entries
    // wait behind tag 3, three ahead, and its inter entries name tag 3, which the map still
    // holds from before the restart.
    token_queue.push_back(make_token(COMPLETION, 6, 0, 35));
    token_queue.push_back(make_token(PICTURE_END, 6, 0, 0));
    for (int block = 0; block < 36; block++) begin
      if (block < 24) entry_queue.push_back(make_entry(6, block, 0, 0, 3, 1'b0));
      else entry_queue.push_back(make_entry(6, block, 0, 0, 1, 1'b1));
      // Five ahead of a first picture, so taken and discarded
      if (block == 11) entry_queue.push_back(make_entry(11, 0, 0, 0, 1, 1'b1));
    end
    wait_for_releases(6, 40000);
    settle_and_check(200);
  endtask

  // SELF-TEST: OBSERVATION
  // The register port's synchronizers can move one access a cycle or two
  // against another, so the timing checks allow three cycles either way.
  localparam int SYNC_TOLERANCE = 3;

  string bist_name = "";
  longint request_cycle = 0;            // cycle in which the latest cfg_req rise was first seen
  bit request_seen = 1'b0;
  bit hold_monitor = 1'b0;
  longint hold_cycles = 0;

  always @(posedge clk) begin
    if (cfg_req === 1'b1 && !request_seen) request_cycle = cycle;
    request_seen = cfg_req === 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && hold_monitor) begin
      hold_cycles++;
      if (mf_ready !== 1'b0) fail("mf_ready is high while the self-test holds the engine");
      if ({fs_arvalid, fs_awvalid, fs_wvalid} !== 3'b000)
        fail($sformatf("frame-store request while the self-test holds the engine (arvalid %b awvalid %b wvalid %b)",
                       fs_arvalid, fs_awvalid, fs_wvalid));
      if (rel_valid !== 1'b0) fail("rel_valid is high while the self-test holds the engine");
    end
  end

  // SELF-TEST: EXPECTED STATE
  result_t bist_expected;
  longint start_request = 0;
  int refused_state = 0;                // REFUSED expected 0 or 1, or 2 where either may stand

  task automatic register_read_timed(input logic [15:0] address, output logic [31:0] data, output longint offset);
    register_read(address, data);
    offset = request_cycle - start_request;
  endtask

  function automatic void check_progress(logic [31:0] status, longint offset, string label);
    string problems;
    problems = status_problems({BIST_MARKER, status[23:0]}, offset, refused_state, bist_expected, SYNC_TOLERANCE);
    if (status[31:24] !== REVISION_MARKER) problems = {$sformatf(" marker 0x%02h, expected 0x%02h;", status[31:24], REVISION_MARKER), problems};
    if (problems != "") fail($sformatf("%s: BIST_STATUS 0x%08h at %0d cycles after the start:%s", label, status, offset, problems));
  endfunction

  task automatic check_status(input string label);
    logic [31:0] status;
    longint offset;
    register_read_timed(BIST_STATUS_ADDRESS, status, offset);
    check_progress(status, offset, label);
  endtask

  task automatic check_first_fail(input bit done, input string label);
    logic [31:0] record;
    longint offset;
    string problems;
    register_read_timed(BIST_FIRST_FAIL_ADDRESS, record, offset);
    problems = record_problems(record, offset, done, bist_expected, SYNC_TOLERANCE);
    if (problems != "") fail($sformatf("%s: %s at %0d cycles after the start", label, problems, offset));
  endtask

  task automatic check_bist_reset_values(input string label);
    register_check(BIST_STATUS_ADDRESS, REVISION_STATUS_RESET, {"BIST_STATUS ", label});
    register_check(BIST_CONTROL_ADDRESS, BIST_CONTROL_RESET, {"BIST_CONTROL ", label});
    register_check(BIST_FIRST_FAIL_ADDRESS, BIST_FIRST_FAIL_RESET, {"BIST_FIRST_FAIL ", label});
  endtask

  // SELF-TEST: STEPS
  // The token offered at the release would start a picture if the engine were
  // enabled. The entry lies beyond every picture and is discarded behind the
  // first one, unless that picture's tag is 14 or 15: the entry then waits, and
  // so do all the picture's own entries behind it.
  task automatic bist_reset(input int cycles);
    core_reset(cycles, make_token(COMPLETION, 0, 0, 0), make_entry(0, 4095, 0, 0, 1, 1'b1));
    hold_monitor = 1'b0;
  endtask

  task automatic both_resets();
    drivers_flush = 1'b1;
    model_core_reset();
    token_queue.delete();
    entry_queue.delete();
    #(clk_period_ns * 0.4);
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    hold_monitor = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    drivers_flush = 1'b0;
    rst_n = 1'b1;
    @(posedge clk_cfg);
    #(3.0);
    rst_cfg_n = 1'b1;
  endtask

  task automatic bist_start(input logic [11:0] select, input logic [11:0] invert, input string label);
    bist_expected = run_test(select, invert);
    refused_state = 0;
    hold_monitor = 1'b1;
    bist_hold = 1'b1;
    register_write(BIST_CONTROL_ADDRESS, control_word(select, invert, 1'b1));
    start_request = request_cycle;
    check_status({label, ", first read after the start"});
    register_check(BIST_CONTROL_ADDRESS, control_word(select, invert, 1'b0), {"BIST_CONTROL after the start, ", label});
  endtask

  task automatic expect_refused(input logic [11:0] select, input logic [11:0] invert, input string label);
    register_write(BIST_CONTROL_ADDRESS, control_word(select, invert, 1'b1));
    register_check(BIST_STATUS_ADDRESS, revision_status(0, 0, 1, 0, '0), {"BIST_STATUS after a start refused with ", label});
    register_check(BIST_CONTROL_ADDRESS, control_word(select, invert, 1'b0), {"BIST_CONTROL after a start refused with ", label});
    register_check(BIST_FIRST_FAIL_ADDRESS, '0, {"BIST_FIRST_FAIL after a start refused with ", label});
    wait_cycles(400);
    register_check(BIST_STATUS_ADDRESS, revision_status(0, 0, 1, 0, '0), {"BIST_STATUS 400 cycles after a start refused with ", label});
  endtask

  // Polls until the first FAIL bit shows, then checks the record
  task automatic wait_record(input string label);
    logic [31:0] status;
    longint offset;
    wait_until_cycle(start_request + first_read_access() - 100);
    do begin
      register_read_timed(BIST_STATUS_ADDRESS, status, offset);
      check_progress(status, offset, label);
      if (offset > first_read_access() + 2000) timed_out($sformatf("a FAIL bit, %s", label));
    end while (status[15:4] === 12'h000);
    register_check(BIST_STATUS_ADDRESS, revision_status(1, 0, refused_state[0], 1, final_fails(bist_expected)),
                   {"BIST_STATUS once the first failure is recorded, ", label});
    register_check(BIST_FIRST_FAIL_ADDRESS, bist_expected.first_fail, {"BIST_FIRST_FAIL, ", label});
  endtask

  // Polls through the end of the test. One poll is timed to land just before
  // the earliest end that the note allows and one just after the latest.
  task automatic poll_until_done(input string label);
    logic [31:0] status;
    longint offset;
    longint early_poll;
    longint late_poll;
    bit early_made;
    bit late_made;
    longint last_busy;
    longint first_done;
    early_poll = start_request + sequence_length() - SYNC_TOLERANCE - 4;
    late_poll = start_request + sequence_length() + RUN_TIME_SLACK + SYNC_TOLERANCE;
    early_made = 1'b0;
    late_made = 1'b0;
    last_busy = -1;
    first_done = -1;
    wait_until_cycle(early_poll - 100);
    while (first_done < 0) begin
      if (!early_made && cycle + 30 >= early_poll) begin
        wait_until_cycle(early_poll);
        early_made = 1'b1;
      end else if (early_made && !late_made && cycle + 30 >= late_poll) begin
        wait_until_cycle(late_poll);
        late_made = 1'b1;
      end
      register_read_timed(BIST_STATUS_ADDRESS, status, offset);
      check_progress(status, offset, label);
      if (status[1] === 1'b1) first_done = offset;
      else last_busy = offset;
      if (offset > 2 * sequence_length()) timed_out($sformatf("DONE, %s", label));
    end
    $display("%s: DONE rose between %0d and %0d cycles after the start", label, last_busy, first_done);
    $display("FIGURE bist_cycles %0d", (last_busy + first_done + 1) / 2);
  endtask

  // Two pictures after the hold: a first one with its last macroblock lost,
  // then one that conceals three from it
  task automatic bist_traffic(input int tag);
    longint released;
    int next;
    next = (tag + 1) & 15;
    released = releases_taken;
    configure(8, 6, 1'b1);
    token_queue.push_back(make_token(COMPLETION, tag, 0, 46));
    token_queue.push_back(make_token(LOSS, tag, 47, 47));
    token_queue.push_back(make_token(PICTURE_END, tag, 0, 0));
    wait_for_picture(picture_total, 5000);
    queue_entries(tag, 0, 46, 30);
    token_queue.push_back(make_token(COMPLETION, next, 0, 9));
    token_queue.push_back(make_token(LOSS, next, 10, 12));
    token_queue.push_back(make_token(COMPLETION, next, 13, 47));
    token_queue.push_back(make_token(PICTURE_END, next, 0, 0));
    queue_entries(next, 0, 9, 30);
    queue_entries(next, 13, 47, 30);
    wait_for_releases(int'(released) + 2, 40000);
    settle_and_check(200);
  endtask

  task automatic bist_prologue();
    result_t good;
    result_t inverted;
    replay_on = 1'b0;
    model_on = 1'b1;
    rel_hold = 1'b0;
    good = run_test(ALL_MACROS, '0);
    inverted = run_test(ALL_MACROS, ALL_MACROS);
    if (sequence_length() != 12288 || macro_accesses(0) != 12288 || macro_accesses(BANKS) != 6144 || first_read_access() != 512)
      fail($sformatf("reference: %0d accesses in the sequence, %0d of a 512-word macro, first read at %0d",
                     sequence_length(), macro_accesses(0), first_read_access()));
    if (final_fails(good) != 12'h000 || good.first_fail != '0) fail("reference: good memories fail without INVERT");
    if (final_fails(inverted) != ALL_MACROS || inverted.first_fail != fail_record(0, 1, 0) || inverted.fail_access != first_read_access())
      fail($sformatf("reference: INVERT on every macro gives FAIL 0x%03h and %s", final_fails(inverted),
                     describe_record(inverted.first_fail)));
    $display("self-test part %s: %0d accesses and %0d reads on good memories", bist_name, good.accesses, good.reads);
  endtask

  // SELF-TEST: GOOD MEMORIES AND THE HOLD
  task automatic run_bist_pass();
    bist_reset(12);
    check_bist_reset_values("in the first accesses after rst_n");
    bist_start(ALL_MACROS, '0, "good memories");

    // Held while the test runs
    register_write(CONTROL_ADDRESS, 32'h1);
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL written 1 while the self-test runs");
    token_queue.push_back(make_token(LOSS, 0, 0, 20));
    token_queue.push_back(make_token(COMPLETION, 0, 21, 40));
    token_queue.push_back(make_token(PICTURE_END, 0, 0, 0));
    entry_queue.push_back(make_entry(0, 1, 4, 4, 1, 1'b0));
    wait_for_tokens(2000);
    register_check(STATUS_ADDRESS, 32'h0, "STATUS while the self-test runs");
    register_write(STRIDE_ADDRESS, 32'h0000_0A00);
    register_check(STRIDE_ADDRESS, 32'h0000_0A00, "STRIDE written while the self-test runs");
    register_write(LEAD_ADDRESS, 32'd6000);
    register_check(LEAD_ADDRESS, 32'd6000, "LEAD written while the self-test runs");
    check_counters();
    check_first_fail(1'b0, "good memories");
    poll_until_done("good memories");
    register_check(BIST_STATUS_ADDRESS, revision_status(0, 1, 0, 1, '0), "BIST_STATUS after a passing test");
    check_first_fail(1'b1, "good memories");
    register_check(BIST_CONTROL_ADDRESS, control_word(ALL_MACROS, '0, 1'b0), "BIST_CONTROL after a passing test");

    // Held after the test
    register_write(CONTROL_ADDRESS, 32'h1);
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL written 1 after the self-test");
    token_queue.push_back(make_token(COMPLETION, 1, 0, 30));
    token_queue.push_back(make_token(LOSS, 1, 31, 3599));
    wait_for_tokens(2000);
    wait_cycles(200);
    register_check(STATUS_ADDRESS, 32'h0, "STATUS after the self-test");
    register_write(PIC_SIZE_ADDRESS, 32'h0000_0608);
    register_check(PIC_SIZE_ADDRESS, 32'h0000_0608, "PIC_SIZE written after the self-test");
    register_write(ENTRIES_DISCARDED_ADDRESS, 32'h0000_1234);
    register_check(ENTRIES_DISCARDED_ADDRESS, 32'h0000_1234, "ENTRIES_DISCARDED written after the self-test");
    register_write(ENTRIES_DISCARDED_ADDRESS, 32'h0);
    check_counters();

    // A start after the test is refused; its fields are stored and the result stays
    register_write(BIST_CONTROL_ADDRESS, control_word(12'h00F, 12'h005, 1'b1));
    register_check(BIST_STATUS_ADDRESS, revision_status(0, 1, 1, 1, '0), "BIST_STATUS after a start refused as HELD");
    register_check(BIST_CONTROL_ADDRESS, control_word(12'h00F, 12'h005, 1'b0), "BIST_CONTROL after a start refused as HELD");
    register_check(BIST_FIRST_FAIL_ADDRESS, '0, "BIST_FIRST_FAIL after a start refused as HELD");
    wait_cycles(600);
    register_check(BIST_STATUS_ADDRESS, revision_status(0, 1, 1, 1, '0), "BIST_STATUS 600 cycles after a start refused as HELD");
    register_write(BIST_CONTROL_ADDRESS, control_word(12'h123, 12'h456, 1'b0));
    register_check(BIST_CONTROL_ADDRESS, control_word(12'h123, 12'h456, 1'b0), "BIST_CONTROL written after the test");
    register_check(BIST_STATUS_ADDRESS, revision_status(0, 1, 1, 1, '0), "BIST_STATUS after a write of its fields");
    $display("hold checked in %0d cycles", hold_cycles);

    // rst_n ends the hold
    bist_reset(12);
    check_bist_reset_values("in the first accesses after the rst_n that ends the hold");
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL after the rst_n that ends the hold");
    register_check(STATUS_ADDRESS, 32'h0, "STATUS after the rst_n that ends the hold");
    register_check(LEAD_ADDRESS, LEAD_MINIMUM, "LEAD after the rst_n that ends the hold");
    bist_traffic(3);
  endtask

  // SELF-TEST: INVERT ON ONE MACRO AT A TIME
  // Each test is ended by rst_n once its first failure is recorded.
  task automatic run_bist_invert(input int first, input int last, input bit every_macro);
    logic [11:0] invert;
    string label;
    bist_reset(12);
    check_bist_reset_values("in the first accesses after rst_n");
    for (int macro = first; macro <= last + int'(every_macro); macro++) begin
      invert = (macro <= last) ? 12'(1 << macro) : ALL_MACROS;
      label = $sformatf("INVERT 0x%03h", invert);
      bist_start(ALL_MACROS, invert, label);
      wait_record(label);
      bist_reset(random_range(4, 20));
      check_bist_reset_values({"in the first accesses after the rst_n that ends the test with ", label});
    end
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL after the last test");
    register_check(STATUS_ADDRESS, 32'h0, "STATUS after the last test");
  endtask

  // SELF-TEST: A SUBSET OF MACROS
  // Macros 0 to 3 and 6 are inverted but not selected, so they must not fail.
  task automatic run_bist_select();
    logic [11:0] select;
    logic [11:0] invert;
    select = 12'hDA0;
    invert = 12'h4CF;
    bist_reset(12);
    check_bist_reset_values("in the first accesses after rst_n");
    bist_start(select, invert, "a subset");

    // A start and a write while BUSY change neither field
    wait_until_cycle(start_request + 1500 + random_range(0, 1000));
    register_write(BIST_CONTROL_ADDRESS, control_word(ALL_MACROS, 12'h000, 1'b1));
    refused_state = 1;
    check_status("a subset, after a start refused as BUSY");
    register_check(BIST_CONTROL_ADDRESS, control_word(select, invert, 1'b0), "BIST_CONTROL after a start refused as BUSY");
    register_write(BIST_CONTROL_ADDRESS, control_word(12'h001, 12'h001, 1'b0));
    register_check(BIST_CONTROL_ADDRESS, control_word(select, invert, 1'b0), "BIST_CONTROL after a write while BUSY");
    check_first_fail(1'b0, "a subset");
    poll_until_done("a subset");
    register_check(BIST_STATUS_ADDRESS, revision_status(0, 1, 1, 1, final_fails(bist_expected)), "BIST_STATUS after the test of a subset");
    check_first_fail(1'b1, "a subset");
    register_check(BIST_CONTROL_ADDRESS, control_word(select, invert, 1'b0), "BIST_CONTROL after the test of a subset");

    // Refused as HELD: the fields are stored and the result stays
    register_write(BIST_CONTROL_ADDRESS, control_word(12'h003, 12'h001, 1'b1));
    wait_cycles(600);
    register_check(BIST_STATUS_ADDRESS, revision_status(0, 1, 1, 1, final_fails(bist_expected)),
                   "BIST_STATUS 600 cycles after a start refused as HELD");
    register_check(BIST_CONTROL_ADDRESS, control_word(12'h003, 12'h001, 1'b0), "BIST_CONTROL after a start refused as HELD");
    register_check(BIST_FIRST_FAIL_ADDRESS, bist_expected.first_fail, "BIST_FIRST_FAIL after a start refused as HELD");
    bist_reset(12);
    check_bist_reset_values("in the first accesses after rst_n");
  endtask

  // SELF-TEST: CORE RESET DURING A TEST
  task automatic run_bist_core_reset();
    logic [31:0] in_flight_data;
    bit in_flight_done;
    longint deadline;
    bist_reset(12);
    check_bist_reset_values("in the first accesses after rst_n");
    bist_start(ALL_MACROS, 12'h020, "INVERT 0x020");
    wait_until_cycle(start_request + 4000 + random_range(0, 2000));
    check_status("INVERT 0x020, before rst_n");
    check_first_fail(1'b0, "INVERT 0x020, before rst_n");

    // rst_n with a read of BIST_STATUS under way
    in_flight_done = 1'b0;
    fork
      begin
        register_read(BIST_STATUS_ADDRESS, in_flight_data);
        in_flight_done = 1'b1;
      end
    join_none
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    bist_reset(24);
    deadline = cycle + 2000;
    while (!in_flight_done) begin
      @(posedge clk);
      if (cycle > deadline) timed_out("the read of BIST_STATUS that met rst_n");
    end
    $display("read of BIST_STATUS that met rst_n returned 0x%08h", in_flight_data);
    if (in_flight_data !== revision_status(1, 0, 0, 1, 12'h020) && in_flight_data !== REVISION_STATUS_RESET)
      fail($sformatf("read of BIST_STATUS that met rst_n returned 0x%08h", in_flight_data));
    check_bist_reset_values("after the rst_n that ends a test");
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL after the rst_n that ends a test");
    register_check(STATUS_ADDRESS, 32'h0, "STATUS after the rst_n that ends a test");
    register_check(VECTOR_LATENCY_ADDRESS, 32'h0, "VECTOR_LATENCY_MAX after the rst_n that ends a test");
    check_counters();

    // A second test ends by rst_n with the port idle, and an access follows at the first clk_cfg edge
    bist_start(12'h0F0, 12'h0F0, "INVERT 0x0F0 on macros 4 to 7");
    wait_until_cycle(start_request + 1500 + random_range(0, 500));
    check_status("INVERT 0x0F0, before rst_n");
    bist_reset(12);
    check_bist_reset_values("in the first accesses after the rst_n that ends a test");
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL after the rst_n that ends a test");
    register_check(STATUS_ADDRESS, 32'h0, "STATUS after the rst_n that ends a test");
    bist_traffic(9);
  endtask

  // SELF-TEST: REGISTER PORT RESET DURING A TEST
  task automatic run_bist_cfg_reset();
    logic [31:0] status;
    longint offset;
    bist_reset(12);
    check_bist_reset_values("in the first accesses after rst_n");
    bist_start(ALL_MACROS, 12'h400, "INVERT 0x400");

    // A start cut by rst_cfg_n is lost or refused as BUSY
    wait_until_cycle(start_request + 2000 + random_range(0, 1000));
    fork
      register_write(BIST_CONTROL_ADDRESS, control_word(12'h001, ALL_MACROS, 1'b1));
    join_none
    do @(posedge clk_cfg); while (cfg_req !== 1'b1);
    repeat (random_range(1, 3)) @(posedge clk_cfg);
    cfg_abandon = 1'b1;
    cfg_reset_pulse(random_range(2, 6));
    cfg_abandon = 1'b0;
    refused_state = 2;
    register_read_timed(BIST_STATUS_ADDRESS, status, offset);
    check_progress(status, offset, "INVERT 0x400, first access after rst_cfg_n");
    refused_state = int'(status[2]);
    $display("start cut by rst_cfg_n during the test: %s", status[2] ? "taken in the clk domain and refused" : "lost");
    register_check(BIST_CONTROL_ADDRESS, control_word(ALL_MACROS, 12'h400, 1'b0), "BIST_CONTROL after a start cut by rst_cfg_n");
    check_first_fail(1'b0, "INVERT 0x400, after rst_cfg_n");

    // rst_cfg_n with the port idle
    wait_until_cycle(start_request + 6000 + random_range(0, 1000));
    cfg_reset_pulse(random_range(2, 6));
    check_status("INVERT 0x400, first access after a second rst_cfg_n");
    poll_until_done("INVERT 0x400 across rst_cfg_n");
    check_first_fail(1'b1, "INVERT 0x400 across rst_cfg_n");

    // The result stays through rst_cfg_n after the test
    cfg_reset_pulse(random_range(2, 6));
    register_check(BIST_STATUS_ADDRESS, revision_status(0, 1, refused_state[0], 1, 12'h400),
                   "BIST_STATUS in the first access after rst_cfg_n at the end of the test");
    register_check(BIST_FIRST_FAIL_ADDRESS, bist_expected.first_fail, "BIST_FIRST_FAIL after rst_cfg_n at the end of the test");
    register_check(BIST_CONTROL_ADDRESS, control_word(ALL_MACROS, 12'h400, 1'b0), "BIST_CONTROL after rst_cfg_n at the end of the test");
    bist_reset(12);
    check_bist_reset_values("in the first accesses after rst_n");
  endtask

  // SELF-TEST: STARTS REFUSED IN THE ENGINE'S STATES
  // Each case begins after rst_n, so that REFUSED is set by that case alone.
  task automatic run_bist_refuse_state();
    logic [31:0] data;

    // ENABLE 1 with nothing else in the way
    bist_reset(12);
    configure(8, 4, 1'b1);
    register_check(STATUS_ADDRESS, 32'h0, "STATUS with ENABLE 1 before any picture");
    expect_refused(12'h0A5, 12'h30C, "ENABLE 1");
    register_write(CONTROL_ADDRESS, 32'h0);
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL written 0 after a refused start");
    register_write(CONTROL_ADDRESS, 32'h1);
    register_check(CONTROL_ADDRESS, 32'h1, "CONTROL written 1 after a refused start");
    token_queue.push_back(make_token(COMPLETION, 2, 0, 20));
    token_queue.push_back(make_token(LOSS, 2, 21, 22));
    token_queue.push_back(make_token(COMPLETION, 2, 23, 31));
    token_queue.push_back(make_token(PICTURE_END, 2, 0, 0));
    wait_for_picture(picture_total, 5000);
    queue_entries(2, 0, 20, 30);
    queue_entries(2, 23, 31, 30);
    wait_for_releases(int'(releases_taken) + 1, 20000);
    settle_and_check(100);

    // An open picture
    bist_reset(12);
    configure(8, 4, 1'b1);
    token_queue.push_back(make_token(COMPLETION, 5, 0, 15));
    wait_for_tokens(2000);
    register_write(CONTROL_ADDRESS, 32'h0);
    register_read(STATUS_ADDRESS, data);
    if ((data & 32'h0000_0102) !== 32'h0000_0002)
      fail($sformatf("STATUS is 0x%08h with tag 5 open and ENABLE 0, the case needs an open picture", data));
    expect_refused(12'h00F, 12'h0F0, "an open picture");
    register_write(CONTROL_ADDRESS, 32'h1);
    register_check(CONTROL_ADDRESS, 32'h1, "CONTROL written 1 after a refused start");
    check_counters();

    // A closed picture that waits for its entries
    bist_reset(12);
    configure(8, 4, 1'b1);
    token_queue.push_back(make_token(COMPLETION, 9, 0, 31));
    token_queue.push_back(make_token(PICTURE_END, 9, 0, 0));
    wait_for_tokens(2000);
    wait_cycles(50);
    register_write(CONTROL_ADDRESS, 32'h0);
    register_read(STATUS_ADDRESS, data);
    if ((data & 32'h0000_0102) !== 32'h0000_0100)
      fail($sformatf("STATUS is 0x%08h with tag 9 closed and ENABLE 0, the case needs a closed picture", data));
    expect_refused(12'h3C0, 12'h00C, "a closed picture unreleased");
    register_write(CONTROL_ADDRESS, 32'h1);
    queue_entries(9, 0, 31, 30);
    wait_for_releases(int'(releases_taken) + 1, 20000);
    settle_and_check(100);
    bist_reset(12);
    check_bist_reset_values("in the first accesses after rst_n");
  endtask

  // SELF-TEST: STARTS REFUSED WHILE A TRANSFER IS OUTSTANDING
  // Every transfer belongs to a picture that is not yet released, so these
  // starts also meet an unreleased picture.
  task automatic wait_stable_transfers(input bit reads, input int limit);
    int stable;
    int last;
    int now;
    longint deadline;
    stable = 0;
    last = -1;
    deadline = cycle + limit;
    while (stable < 200) begin
      @(posedge clk);
      now = reads ? read_outstanding : response_queue.size();
      if (now > 0 && now == last && fs_arvalid !== 1'b1 && fs_awvalid !== 1'b1 && fs_wvalid !== 1'b1) stable++;
      else stable = 0;
      last = now;
      if (cycle > deadline) timed_out(reads ? "reads to be held back" : "write responses to be held back");
    end
  endtask

  task automatic two_pictures_with_loss(input int tag);
    token_queue.push_back(make_token(COMPLETION, tag, 0, 31));
    token_queue.push_back(make_token(PICTURE_END, tag, 0, 0));
    queue_entries(tag, 0, 31, 30);
    wait_for_releases(int'(releases_taken) + 1, 20000);
    token_queue.push_back(make_token(COMPLETION, tag + 1, 0, 9));
    token_queue.push_back(make_token(LOSS, tag + 1, 10, 10));
    token_queue.push_back(make_token(COMPLETION, tag + 1, 11, 31));
    token_queue.push_back(make_token(PICTURE_END, tag + 1, 0, 0));
    queue_entries(tag + 1, 0, 9, 30);
    queue_entries(tag + 1, 11, 31, 30);
  endtask

  task automatic run_bist_refuse_transfer();
    logic [31:0] data;

    // Read data held back
    bist_reset(12);
    configure(8, 4, 1'b1);
    rvalid_percent = 0;
    two_pictures_with_loss(0);
    wait_stable_transfers(1'b1, 20000);
    register_write(CONTROL_ADDRESS, 32'h0);
    register_read(STATUS_ADDRESS, data);
    $display("%0d read beats outstanding, STATUS 0x%08h", read_outstanding, data);
    expect_refused(12'h555, 12'hAAA, "a read outstanding");
    if (read_outstanding == 0) fail("the reads were answered before the start");
    register_write(CONTROL_ADDRESS, 32'h1);
    register_check(CONTROL_ADDRESS, 32'h1, "CONTROL written 1 after a refused start");
    rvalid_percent = 100;
    wait_for_releases(int'(releases_taken) + 1, 20000);
    settle_and_check(100);

    // Write responses held back
    bist_reset(12);
    configure(8, 4, 1'b1);
    bvalid_percent = 0;
    two_pictures_with_loss(4);
    wait_stable_transfers(1'b0, 20000);
    if (response_queue.size() != 24 || read_queue.size() != 0) fail("the case needs all 24 writes sent and every read answered");
    register_write(CONTROL_ADDRESS, 32'h0);
    register_read(STATUS_ADDRESS, data);
    $display("%0d write responses outstanding, STATUS 0x%08h", response_queue.size(), data);
    expect_refused(12'h0FF, 12'hF00, "a write response outstanding");
    if (response_queue.size() == 0) fail("the write responses were sent before the start");
    register_write(CONTROL_ADDRESS, 32'h1);
    register_check(CONTROL_ADDRESS, 32'h1, "CONTROL written 1 after a refused start");
    bvalid_percent = 100;
    wait_for_releases(int'(releases_taken) + 1, 20000);
    settle_and_check(100);

    // With every picture released and ENABLE 0 the start is taken and clears REFUSED
    register_write(CONTROL_ADDRESS, 32'h0);
    register_read(STATUS_ADDRESS, data);
    if ((data & 32'h0000_0102) !== 32'h0) fail($sformatf("STATUS is 0x%08h after every picture was released", data));
    bist_start(ALL_MACROS, 12'h000, "after refused starts");
    register_write(CONTROL_ADDRESS, 32'h1);
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL written 1 while the self-test runs");
    check_status("after refused starts");
    bist_reset(12);
    check_bist_reset_values("in the first accesses after the rst_n that ends the test");
  endtask

  // SELF-TEST: TEST MODE DURING A TEST
  // The memory wrappers assert that no macro is enabled while test_mode is high.
  task automatic run_bist_test_mode();
    int window;
    longint raised;
    bist_reset(12);
    check_bist_reset_values("in the first accesses after rst_n");
    bist_start(ALL_MACROS, 12'h000, "before test mode");
    wait_until_cycle(start_request + 1000 + random_range(0, 3000));
    check_status("before test mode");

    // The functional state is undefined from here until both resets.
    hold_monitor = 1'b0;
    window = random_range(100, 300);
    raised = cycle - start_request;
    @(negedge clk);
    #(clk_period_ns / 4.0);
    test_mode = 1'b1;
    repeat (window) @(negedge clk);
    #(clk_period_ns / 4.0);
    test_mode = 1'b0;
    $display("test_mode high with scan_en low for %0d cycles from %0d cycles into the self-test", window, raised);
    wait_cycles(8);

    both_resets();
    check_bist_reset_values("in the first accesses after both resets");
    register_check(ID_ADDRESS, ID_VALUE, "ID after both resets");
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL after both resets");
    register_check(STATUS_ADDRESS, 32'h0, "STATUS after both resets");
    bist_start(ALL_MACROS, 12'h801, "after test mode");
    wait_record("after test mode");
    bist_reset(12);
    check_bist_reset_values("in the first accesses after rst_n");
    bist_traffic(6);
  endtask

  // SELF-TEST: REGISTERS
  task automatic run_bist_registers();
    logic [15:0] unmapped [$];
    unmapped = '{16'h00B8, 16'h00BC, 16'h00CC, 16'h00D0, 16'h00FC, 16'h00C2, 16'h00C5, 16'h01C0, 16'h40C4, 16'h80C0,
                 16'h80C8};

    // Reset values after the whole register and error run, which leaves ENABLE 1
    check_bist_reset_values("at the end of the register and error run");
    foreach (unmapped[index]) begin
      register_write(unmapped[index], 32'hFFFF_FFFF);
      register_check(unmapped[index], 32'h0, $sformatf("unmapped 0x%04h", unmapped[index]));
    end
    check_bist_reset_values("after writes to unmapped addresses");

    // Write masks
    register_write(BIST_CONTROL_ADDRESS, 32'hFFFF_FFFE);
    register_check(BIST_CONTROL_ADDRESS, BIST_CONTROL_WRITABLE, "BIST_CONTROL written all ones but START");
    register_check(BIST_STATUS_ADDRESS, REVISION_STATUS_RESET, "BIST_STATUS after a write without START");
    register_write(BIST_CONTROL_ADDRESS, 32'h0);
    register_check(BIST_CONTROL_ADDRESS, 32'h0, "BIST_CONTROL written 0");
    register_write(BIST_CONTROL_ADDRESS, 32'h5A5A_A5A4);
    register_check(BIST_CONTROL_ADDRESS, 32'h5A5A_A5A4 & BIST_CONTROL_WRITABLE, "BIST_CONTROL written 0x5A5AA5A4");
    register_write(BIST_STATUS_ADDRESS, 32'hFFFF_FFFF);
    register_check(BIST_STATUS_ADDRESS, REVISION_STATUS_RESET, "BIST_STATUS written all ones");
    register_write(BIST_FIRST_FAIL_ADDRESS, 32'hFFFF_FFFF);
    register_check(BIST_FIRST_FAIL_ADDRESS, BIST_FIRST_FAIL_RESET, "BIST_FIRST_FAIL written all ones");
    register_write(BIST_CONTROL_ADDRESS, BIST_CONTROL_RESET);
    check_bist_reset_values("after the reset value is written back");

    // All ones with ENABLE 1: refused, fields stored
    register_check(CONTROL_ADDRESS, 32'h1, "CONTROL at the end of the register and error run");
    register_write(BIST_CONTROL_ADDRESS, 32'hFFFF_FFFF);
    register_check(BIST_STATUS_ADDRESS, revision_status(0, 0, 1, 0, '0), "BIST_STATUS after all ones with ENABLE 1");
    register_check(BIST_CONTROL_ADDRESS, BIST_CONTROL_WRITABLE, "BIST_CONTROL after all ones with ENABLE 1");
    register_check(BIST_FIRST_FAIL_ADDRESS, '0, "BIST_FIRST_FAIL after all ones with ENABLE 1");
    register_write(CONTROL_ADDRESS, 32'h0);
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL written 0 after a refused start");

    // rst_cfg_n keeps them, rst_n clears them
    cfg_reset_pulse(random_range(2, 6));
    register_check(BIST_STATUS_ADDRESS, revision_status(0, 0, 1, 0, '0), "BIST_STATUS in the first access after rst_cfg_n");
    register_check(BIST_CONTROL_ADDRESS, BIST_CONTROL_WRITABLE, "BIST_CONTROL after rst_cfg_n");
    bist_reset(12);
    check_bist_reset_values("in the first accesses after rst_n");
  endtask

  // SELF-TEST: A PASSING TEST AFTER AN ABORTED ONE
  task automatic run_bist_abort_restart();
    bist_reset(12);
    check_bist_reset_values("in the first accesses after rst_n");
    bist_start(ALL_MACROS, ALL_MACROS, "INVERT on every macro");
    wait_until_cycle(start_request + 6000 + random_range(0, 4000));
    check_status("INVERT on every macro, before rst_n");
    check_first_fail(1'b0, "INVERT on every macro, before rst_n");
    bist_reset(random_range(4, 30));
    check_bist_reset_values("in the first accesses after the rst_n that ends a test");
    bist_start(ALL_MACROS, 12'h000, "good memories after an ended test");
    poll_until_done("good memories after an ended test");
    register_check(BIST_STATUS_ADDRESS, revision_status(0, 1, 0, 1, '0), "BIST_STATUS after a passing test");
    check_first_fail(1'b1, "good memories after an ended test");
    bist_reset(12);
    check_bist_reset_values("in the first accesses after rst_n");
  endtask

  // LATENCY CLEARS: PORT DRIVER
  // The clear and the access after it are driven here and not by the register
  // master, so that the second request rises at the clk_cfg edge where the
  // clear's acknowledge is first seen low, and so that a sweep can choose the
  // edge at which the clear's request is first sampled.
  longint clear_reference = 0;          // first clk cycle after the clk_cfg edge that sampled the clear

  task automatic wait_acknowledge(input logic level, input string what);
    int edges;
    edges = 0;
    do begin
      @(posedge clk_cfg);
      if (++edges > cfg_timeout_edges) timed_out(what);
    end while (cfg_ack !== level);
  endtask

  // With request_time 0 the request rises at the next falling edge of clk_cfg.
  task automatic clear_then_read(input logic [31:0] value, input logic [15:0] address, input realtime request_time,
                                 output logic [31:0] read_data);
    while (register_completed < register_issued) @(register_completed);
    if (request_time > $realtime) #(request_time - $realtime);
    else @(negedge clk_cfg);
    cfg_write = 1'b1;
    cfg_addr = VECTOR_LATENCY_ADDRESS;
    cfg_wdata = value;
    cfg_req = 1'b1;
    @(posedge clk_cfg);
    @(posedge clk);
    clear_reference = cycle;
    wait_acknowledge(1'b1, "cfg_ack of a write to VECTOR_LATENCY_MAX");
    if (cfg_rdata !== '0) fail($sformatf("cfg_rdata is 0x%08h after a write to VECTOR_LATENCY_MAX", cfg_rdata));
    cfg_req <= 1'b0;
    wait_acknowledge(1'b0, "cfg_ack to fall after a write to VECTOR_LATENCY_MAX");
    cfg_write <= 1'b0;
    cfg_addr <= address;
    cfg_req <= 1'b1;
    wait_acknowledge(1'b1, $sformatf("cfg_ack of a read of 0x%04h right after a clear", address));
    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    wait_acknowledge(1'b0, $sformatf("cfg_ack to fall after a read of 0x%04h", address));
  endtask

  function automatic void check_latency(logic [31:0] value, bit counted, string label);
    if (value > 13) fail($sformatf("VECTOR_LATENCY_MAX is %0d %s, the goal is at most 13", value, label));
    else if (counted && value == 0) fail($sformatf("VECTOR_LATENCY_MAX is 0 %s, after a latency was counted", label));
  endfunction

  // An 8 x 6 picture that loses macroblocks from to to, and its entries
  task automatic picture_with_loss(input int tag, input int from, input int to);
    if (from > 0) token_queue.push_back(make_token(COMPLETION, tag, 0, from - 1));
    token_queue.push_back(make_token(LOSS, tag, from, to));
    if (to < 47) token_queue.push_back(make_token(COMPLETION, tag, to + 1, 47));
    token_queue.push_back(make_token(PICTURE_END, tag, 0, 0));
    if (from > 0) queue_entries(tag, 0, from - 1, 30);
    if (to < 47) queue_entries(tag, to + 1, 47, 30);
  endtask

  // LATENCY CLEARS: MID-TRAFFIC
  // Each clear falls while tag 1 is concealed; a latency counted before the
  // clear's cycle is lost, one counted in it or after it is kept. The loss of
  // tag 2 is sent after the last clear, so its latencies must show.
  task automatic run_clear_traffic();
    logic [31:0] earlier;
    logic [31:0] at_once;
    logic [31:0] data;
    int first;
    longint released;
    longint deadline;
    bist_reset(12);
    model_on = 1'b1;
    configure(8, 6, 1'b1);
    first = picture_total;
    released = releases_taken;
    token_queue.push_back(make_token(COMPLETION, 0, 0, 47));
    queue_entries(0, 0, 47, 30);
    picture_with_loss(1, 10, 29);

    deadline = cycle + 20000;
    while (!(head_picture == first + 1 && pic_done_count[first + 1] >= 3)) begin
      @(posedge clk);
      if (cycle > deadline) timed_out("the concealment of tag 1 to be under way");
    end
    register_read(VECTOR_LATENCY_ADDRESS, earlier);
    check_latency(earlier, 1'b1, "during the concealment of tag 1");

    at_once = '0;
    for (int index = 0; index < 3; index++) begin
      wait_cycles(random_range(0, 120));
      clear_then_read(index == 0 ? 32'hFFFF_FFFF : random_word(), VECTOR_LATENCY_ADDRESS, 0.0, at_once);
      if (head_picture != first + 1 || pic_done_count[first + 1] >= pic_missing_count[first + 1])
        fail("a clear meant for the concealment of tag 1 came after it");
      $display("clear %0d in mid-traffic with %0d of %0d macroblocks of tag 1 concealed: VECTOR_LATENCY_MAX %0d before, %0d in the first read after",
               index + 1, pic_done_count[first + 1], pic_missing_count[first + 1], earlier, at_once);
      check_latency(at_once, 1'b0, "in the first read after a clear in mid-traffic");
    end

    wait_for_releases(int'(released) + 2, 40000);
    register_read(VECTOR_LATENCY_ADDRESS, data);
    $display("VECTOR_LATENCY_MAX %0d after the release of tag 1", data);
    check_latency(data, 1'b0, "after the release of tag 1");
    if (data < at_once) fail($sformatf("VECTOR_LATENCY_MAX fell from %0d to %0d with no clear", at_once, data));

    picture_with_loss(2, 20, 23);
    wait_for_releases(int'(releases_taken) + 1, 40000);
    register_read(VECTOR_LATENCY_ADDRESS, data);
    check_latency(data, 1'b1, "after a loss sent after the clears");

    // Idle: nothing is left to count
    wait_cycles(50);
    clear_then_read(32'h0000_000C, VECTOR_LATENCY_ADDRESS, 0.0, at_once);
    if (at_once !== '0) fail($sformatf("VECTOR_LATENCY_MAX is %0d in the first read after a clear with no traffic", at_once));
    wait_cycles(100);
    register_check(VECTOR_LATENCY_ADDRESS, 32'h0, "VECTOR_LATENCY_MAX 100 cycles after a clear with no traffic");
    settle_and_check(100);
  endtask

  // LATENCY CLEARS: RESETS
  task automatic run_clear_resets();
    logic [31:0] latency;
    logic [31:0] data;
    bist_reset(12);
    model_on = 1'b1;
    configure(8, 6, 1'b1);
    token_queue.push_back(make_token(COMPLETION, 0, 0, 47));
    queue_entries(0, 0, 47, 30);
    picture_with_loss(1, 20, 22);
    wait_for_releases(int'(releases_taken) + 2, 40000);
    register_read(VECTOR_LATENCY_ADDRESS, latency);
    check_latency(latency, 1'b1, "after a loss");

    // rst_cfg_n alone keeps the value, and a clear after it works
    cfg_reset_pulse(random_range(2, 6));
    register_check(VECTOR_LATENCY_ADDRESS, latency, "VECTOR_LATENCY_MAX in the first access after rst_cfg_n");
    wait_cycles(100);
    register_check(VECTOR_LATENCY_ADDRESS, latency, "VECTOR_LATENCY_MAX 100 cycles after rst_cfg_n");
    clear_then_read(32'h0000_0001, ID_ADDRESS, 0.0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h in the first access after a clear", data));
    register_check(VECTOR_LATENCY_ADDRESS, 32'h0, "VECTOR_LATENCY_MAX after a clear that follows rst_cfg_n");

    // A clear cut by rst_cfg_n may still take effect once
    picture_with_loss(2, 40, 41);
    wait_for_releases(int'(releases_taken) + 1, 40000);
    register_read(VECTOR_LATENCY_ADDRESS, latency);
    check_latency(latency, 1'b1, "after a loss that follows a clear");
    fork
      register_write(VECTOR_LATENCY_ADDRESS, 32'h8000_0000);
    join_none
    do @(posedge clk_cfg); while (cfg_req !== 1'b1);
    repeat (random_range(1, 3)) @(posedge clk_cfg);
    cfg_abandon = 1'b1;
    cfg_reset_pulse(random_range(2, 6));
    cfg_abandon = 1'b0;
    register_read(VECTOR_LATENCY_ADDRESS, data);
    if (data == 0) $display("clear cut by rst_cfg_n: taken in the clk domain");
    else $display("clear cut by rst_cfg_n: lost");
    if (data != 0 && data != latency) fail($sformatf("VECTOR_LATENCY_MAX is %0d after a clear cut by rst_cfg_n, expected 0 or %0d", data, latency));
    register_write(VECTOR_LATENCY_ADDRESS, 32'h0);
    register_check(VECTOR_LATENCY_ADDRESS, 32'h0, "VECTOR_LATENCY_MAX after a clear that follows a cut one");

    // rst_n clears it
    picture_with_loss(3, 0, 1);
    wait_for_releases(int'(releases_taken) + 1, 40000);
    settle_and_check(100);
    register_read(VECTOR_LATENCY_ADDRESS, latency);
    check_latency(latency, 1'b1, "after a loss that follows a second clear");
    bist_reset(12);
    register_check(VECTOR_LATENCY_ADDRESS, 32'h0, "VECTOR_LATENCY_MAX after rst_n");
  endtask

  // LATENCY CLEARS: SWEEP AGAINST ONE COUNTED LATENCY
  // Each probe starts from rst_n, so that the engine is in the same state, and
  // conceals one macroblock of a 2 x 2 picture. Its loss token is taken a
  // chosen number of clk cycles before the first clk edge after the clk_cfg
  // edge that samples the clear's request. The value read after the release is
  // the latency where the clear came before the count or in its cycle, and 0
  // where it came after it.
  //
  // The clk_cfg edges fall on five phases of clk, 1.667 ns apart, and the
  // access uses several clk_cfg edges in a row, each at another of them. The
  // sampling edge is therefore always taken between 5.0 and 6.667 ns after a
  // clk edge, 0.1 ns clear of both, so that every clk_cfg edge of the access
  // keeps its place among the clk edges from probe to probe. A window of half
  // to four fifths of a period moved the clear's cycle by one between seeds.
  localparam real SAMPLE_PHASE_MIN = 5.1;
  localparam real SAMPLE_PHASE_MAX = 6.55;

  logic [47:0] watched_token = '0;
  longint watched_cycle = -1;
  longint watched_read_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && watched_cycle < 0 && tok_valid && tok_ready === 1'b1 && tok_data === watched_token) watched_cycle = cycle;
    else if (rst_n && watched_cycle >= 0 && watched_read_cycle < 0 && fs_arvalid === 1'b1 && fs_arready) watched_read_cycle = cycle;
  end

  typedef struct {
    int offset;                         // cycles from the loss token to the clear's reference cycle
    logic [31:0] at_once;
    logic [31:0] after;
    int first_read;                     // cycles from the loss token to the first read address
  } probe_t;

  task automatic clear_probe(input int planned, input logic [31:0] value, output probe_t probe);
    realtime request_edge;
    realtime token_edge;
    real phase;
    int edges;
    longint released;
    bist_reset(12);
    configure(2, 2, 1'b1);
    token_queue.push_back(make_token(COMPLETION, 0, 0, 3));
    token_queue.push_back(make_token(COMPLETION, 1, 0, 2));
    queue_entries(0, 0, 3, 20);
    queue_entries(1, 0, 2, 20);
    released = releases_taken;
    wait_for_releases(int'(released) + 1, 5000);
    wait_for_entries(2000);
    wait_cycles(20);

    watched_token = make_token(LOSS, 1, 3, 3);
    watched_cycle = -1;
    watched_read_cycle = -1;
    @(posedge clk_cfg);
    edges = (planned > 0 ? planned : 0) / 2 + 4;
    do begin
      if (++edges > 4000) timed_out("a clk_cfg edge at the sweep's phase of clk");
      request_edge = $realtime + 20.0 * edges;
      phase = clk_phase_at(request_edge - $realtime);
    end while (phase < SAMPLE_PHASE_MIN || phase > SAMPLE_PHASE_MAX);
    token_edge = request_edge + clk_rise_period - phase - planned * clk_rise_period;
    fork
      begin
        #(token_edge - 1.5 * clk_rise_period - $realtime);
        token_queue.push_back(watched_token);
        token_queue.push_back(make_token(PICTURE_END, 1, 0, 0));
      end
      clear_then_read(value, VECTOR_LATENCY_ADDRESS, request_edge - 10.0, probe.at_once);
    join
    wait_for_releases(int'(released) + 2, 5000);
    register_read(VECTOR_LATENCY_ADDRESS, probe.after);
    if (watched_cycle < 0 || watched_read_cycle < 0) fail("the sweep's loss token or its first read was not seen");
    probe.offset = int'(clear_reference - watched_cycle);
    probe.first_read = int'(watched_read_cycle - watched_cycle);
    $display("clear %0d cycles after the loss token (%0d planned), written 0x%08h: %0d at once, %0d after the release, first read %0d cycles after the token",
             probe.offset, planned, value, probe.at_once, probe.after, probe.first_read);
  endtask

  // Every value written clears, so the probes take turns through these.
  logic [31:0] sweep_values [5] = '{32'h0, 32'hFFFF_FFFF, 32'h0000_000C, 32'h8000_0000, 32'h5A5A_A5A5};
  int sweep_count = 0;
  int sweep_shift = 0;                  // offset seen less offset planned in the last probe

  // The engine takes the loss token a few cycles after it is offered, so each
  // probe is planned with the shift that the last one showed.
  probe_t probes [int];

  task automatic sweep_probe(input int wanted, output probe_t probe);
    int planned;
    planned = wanted - sweep_shift;
    clear_probe(planned, sweep_values[sweep_count % 5], probe);
    sweep_count++;
    sweep_shift = probe.offset - planned;
    probes[probe.offset] = probe;
  endtask

  task automatic run_clear_sweep();
    probe_t probe;
    logic [31:0] latency;
    int low;
    int high;
    int middle;
    int lowest;
    int highest;
    int last_kept;
    int changes;
    int kept;
    int cleared;
    bit previous_kept;
    model_on = 1'b1;
    read_latency_min = 2;
    read_latency_max = 2;
    write_latency_min = 2;
    write_latency_max = 2;
    arready_percent = 100;
    rvalid_percent = 100;
    awready_percent = 100;
    wready_percent = 100;
    bvalid_percent = 100;
    token_gap_percent = 0;
    entry_gap_percent = 0;
    rel_ready_percent = 100;

    // Bounds: a clear before the loss token and one after the first read
    sweep_probe(-16, probe);
    latency = probe.after;
    check_latency(latency, 1'b1, "after a clear made before the loss token");
    if (latency == 0) return;
    low = probe.offset;
    sweep_probe(probe.first_read + 16, probe);
    if (probe.after != 0) begin
      fail($sformatf("VECTOR_LATENCY_MAX is %0d after a clear made %0d cycles after the loss token and %0d after its first read",
                     probe.after, probe.offset, probe.offset - probe.first_read));
      return;
    end
    high = probe.offset;

    // Halve the interval, then take two more offsets on each side of the change
    while (high - low > 1 && sweep_count < 16) begin
      middle = (low + high) / 2;
      sweep_probe(middle, probe);
      if (probe.offset <= low || probe.offset >= high) begin
        fail($sformatf("a sweep probe planned at %0d landed at %0d, outside %0d to %0d", middle, probe.offset, low, high));
        return;
      end
      if (probe.after == latency) low = probe.offset;
      else high = probe.offset;
    end
    for (int step = -2; step <= 3; step++) begin
      if (!probes.exists(low + step)) sweep_probe(low + step, probe);
    end

    // Judge every probe against the rule
    changes = 0;
    kept = 0;
    cleared = 0;
    last_kept = low;
    lowest = low;
    highest = high;
    foreach (probes[offset]) begin
      if (offset < lowest) lowest = offset;
      if (offset > highest) highest = offset;
    end
    // Walked by number, because Verilator's foreach visits negative indexes
    // of an associative array after the positive ones.
    for (int offset = lowest; offset <= highest; offset++) begin
      if (!probes.exists(offset)) continue;
      if (probes[offset].after != latency && probes[offset].after != 0)
        fail($sformatf("VECTOR_LATENCY_MAX is %0d after a clear %0d cycles after the loss token, expected 0 or %0d",
                       probes[offset].after, offset, latency));
      if (probes[offset].at_once != 0 && probes[offset].at_once != probes[offset].after)
        fail($sformatf("VECTOR_LATENCY_MAX is %0d right after a clear %0d cycles after the loss token and %0d after the release",
                       probes[offset].at_once, offset, probes[offset].after));
      if (probes[offset].after == latency) begin
        kept++;
        last_kept = offset;
      end else begin
        cleared++;
      end
      if (offset != lowest && (probes[offset].after == latency) != previous_kept) changes++;
      previous_kept = probes[offset].after == latency;
    end
    if (changes != 1 || probes[lowest].after != latency || probes[highest].after != 0)
      fail($sformatf("VECTOR_LATENCY_MAX changes %0d times across the sweep, expected once from %0d to 0", changes, latency));
    for (int offset = last_kept - 2; offset <= last_kept + 3; offset++)
      if (!probes.exists(offset)) fail($sformatf("the sweep has no probe at %0d cycles after the loss token", offset));
    $display("clear sweep: %0d probes from %0d to %0d cycles after the loss token, %0d read %0d and %0d read 0",
             probes.size(), lowest, highest, kept, latency, cleared);
    $display("clear sweep: the last clear to keep the latency is %0d cycles after the loss token, which under the rule falls in the count's clk cycle",
             last_kept);
    settle_and_check(100);
  endtask

  // MAIN
  initial begin
    int seed;
    real watchdog_us;
    string clear_name;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = hash32(32'(seed)) | 32'h1;
    cfg_phase_ns = real'(random_below(20000)) / 1000.0;
    clocks_configured = 1'b1;
    void'($value$plusargs("width=%d", workload_width));
    void'($value$plusargs("height=%d", workload_height));
    watchdog_us = (test_name == "workload") ? 2000.0 + 2.0 * workload_width * workload_height : 2000.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    if ($test$plusargs("seed")) begin
      token_gap_percent = 20;
      entry_gap_percent = 20;
      rel_ready_percent = 60;
      read_latency_max = 32;
      write_latency_max = 32;
      arready_percent = 80;
      awready_percent = 80;
      wready_percent = 80;
    end

    // Both resets from power-up
    model_core_reset();
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (8) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge clk_cfg);
    #(3.0);
    rst_cfg_n = 1'b1;
    repeat (8) @(posedge clk);

    case (test_name)
      "workload": run_workload();
      "case": run_case();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "tracker_limits": run_tracker_limits();
      "deadlines": run_deadlines();
      "registers_and_errors": run_registers_and_errors();
      "field_and_map": run_field_and_map();
      "queue_timing": run_queue_timing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // A self-test part after the released test
    if ($value$plusargs("bist=%s", bist_name)) begin
      if (test_name == "workload") fail("the workload run gives power and must start no self-test");
      bist_prologue();
      case (bist_name)
        "pass": run_bist_pass();
        "invert_banks": run_bist_invert(0, 7, 1'b0);
        "invert_maps": run_bist_invert(8, 11, 1'b1);
        "select": run_bist_select();
        "core_reset": run_bist_core_reset();
        "cfg_reset": run_bist_cfg_reset();
        "refuse_state": run_bist_refuse_state();
        "refuse_transfer": run_bist_refuse_transfer();
        "test_mode": run_bist_test_mode();
        "registers": run_bist_registers();
        "abort_restart": run_bist_abort_restart();
        default: fail($sformatf("unknown self-test part %s", bist_name));
      endcase
    end

    // A part that clears VECTOR_LATENCY_MAX, after the self-test part
    if ($value$plusargs("clear=%s", clear_name)) begin
      if (test_name == "workload") fail("the workload run gives power and must clear no register");
      case (clear_name)
        "traffic": run_clear_traffic();
        "resets": run_clear_resets();
        "sweep": run_clear_sweep();
        default: fail($sformatf("unknown clear part %s", clear_name));
      endcase
    end
    finish_run();
  end

endmodule
