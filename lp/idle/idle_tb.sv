`timescale 1ns/1ps

// Steady reception with no loss, for the power of an engine that conceals nothing.

// INPUTS AND RATES
// After both resets the register port writes the main bench's set-up (20 x 12
// macroblocks, enabled) and then rests. From then on:
//   tok_valid, tok_data   a completion token per macroblock row every
//                         20 x entry_cycles, and a picture end after the last
//   mf_valid, mf_data     an entry per macroblock in raster order every
//                         entry_cycles (16, a quarter of the map's rate),
//                         10% intra, vectors within +-40 x +-24, distance 1 to 3
//   rel_ready             high
//   fs_arready, fs_awready, fs_wready
//                         high, with read data after 4 cycles and write
//                         responses after 2 (none are expected)
//   rel_start             never pulsed, so that no row falls due
//   scan_en, test_mode, scan_in
//                         low
// clk runs at period_ns (8.333 ns) and clk_cfg at 50 MHz. The activity window
// starts at window_from_ns and lasts window_cycles of clk.

module idle_tb;
  import conceal_reference::*;

  localparam int WIDTH = 20;
  localparam int HEIGHT = 12;
  localparam int SIZE = WIDTH * HEIGHT;

  real period_ns = 8.333;
  real window_from_ns = 20000.0;
  int window_cycles = 24000;
  int entry_cycles = 16;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #10.0 clk_cfg = ~clk_cfg;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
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
  logic rel_ready = 1'b1;
  logic [31:0] rel_data;
  logic rel_start = 1'b0;
  logic [3:0] rel_start_tag = '0;

  logic fs_arvalid;
  logic fs_arready = 1'b1;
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
  logic fs_awready = 1'b1;
  logic [31:0] fs_awaddr;
  logic [7:0] fs_awlen;
  logic [2:0] fs_awsize;
  logic [1:0] fs_awburst;
  logic [3:0] fs_awcache;
  logic [2:0] fs_awprot;
  logic fs_wvalid;
  logic fs_wready = 1'b1;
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

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // REGISTER WRITES
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("IDLE FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    int edges;
    @(posedge clk_cfg);
    cfg_write <= 1'b1;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    edges = 0;
    do begin
      @(posedge clk_cfg);
      if (++edges > 400) begin
        fail($sformatf("no cfg_ack for the write to 0x%04h", address));
        return;
      end
    end while (cfg_ack !== 1'b1);
    cfg_req <= 1'b0;
    do @(posedge clk_cfg); while (cfg_ack !== 1'b0);
  endtask

  task automatic configure();
    logic [31:0] luma_base;
    register_write(PIC_SIZE_ADDRESS, {18'd0, 6'(HEIGHT), 1'b0, 7'(WIDTH)});
    register_write(STRIDE_ADDRESS, 32'(16 * WIDTH + 48));
    for (int buffer = 0; buffer < 4; buffer++) begin
      luma_base = 32'h1000_0000 + buffer * 32'h0040_0000 + buffer * 32'h7A0;
      register_write(LUMA_BASE_ADDRESS + 16'(4 * buffer), luma_base);
      register_write(CHROMA_BASE_ADDRESS + 16'(4 * buffer), luma_base + 32'h0020_0340);
    end
    register_write(CONTROL_ADDRESS, 32'd1);
  endtask

  // SOURCES
  // Each source's next word becomes due on its own schedule and is offered
  // until taken, so a slow engine makes a queue rather than a slower rate.
  bit streaming = 1'b0;
  longint stream_cycle = 0;
  logic [47:0] token_queue [$];
  logic [47:0] entry_queue [$];
  int picture = 0;
  int next_block = 0;
  longint tokens_taken = 0;
  longint entries_taken = 0;
  longint releases_taken = 0;
  longint reads = 0;
  longint writes = 0;

  always @(posedge clk) begin
    logic [47:0] entry;
    int tag;
    if (streaming) begin
      tag = picture % 16;
      if (stream_cycle % entry_cycles == 0) begin
        if (next_block % WIDTH == 0)
          token_queue.push_back(make_token(COMPLETION, tag, next_block, next_block + WIDTH - 1));
        entry = make_entry(tag, next_block, random_range(-40, 40), random_range(-24, 24), random_range(1, 3),
                           random_range(0, 9) == 0);
        entry_queue.push_back(entry);
        next_block++;
        if (next_block == SIZE) begin
          token_queue.push_back(make_token(PICTURE_END, tag, 0, 0));
          next_block = 0;
          picture++;
        end
      end
      stream_cycle++;
    end

    if (!tok_valid || tok_ready === 1'b1) begin
      tok_valid <= token_queue.size() > 0;
      if (token_queue.size() > 0) tok_data <= token_queue.pop_front();
    end
    if (!mf_valid || mf_ready === 1'b1) begin
      mf_valid <= entry_queue.size() > 0;
      if (entry_queue.size() > 0) mf_data <= entry_queue.pop_front();
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (tok_valid && tok_ready === 1'b1) tokens_taken++;
      if (mf_valid && mf_ready === 1'b1) entries_taken++;
      if (rel_valid === 1'b1 && rel_ready) begin
        releases_taken++;
        if (rel_data[27:16] != 0 || rel_data[28] || rel_data[31:30] != 0)
          fail($sformatf("release token 0x%08h has concealed or flagged macroblocks", rel_data));
      end
    end
  end

  // FRAME STORE
  // No read or write is expected without loss, but any is answered, so that
  // the engine never waits on the bus.
  int read_beats [$];
  int read_due [$];
  int response_due [$];
  int write_addresses = 0;
  int write_data = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_beats.delete();
      read_due.delete();
      response_due.delete();
      write_addresses = 0;
      write_data = 0;
      fs_rvalid <= 1'b0;
      fs_bvalid <= 1'b0;
    end else begin
      if (fs_arvalid === 1'b1) begin
        reads++;
        read_beats.push_back(int'(fs_arlen) + 1);
        read_due.push_back(int'(cycle) + 4);
      end
      if (fs_rvalid && fs_rready === 1'b1) begin
        read_beats[0]--;
        if (read_beats[0] == 0) begin
          void'(read_beats.pop_front());
          void'(read_due.pop_front());
        end
      end
      if (!fs_rvalid || fs_rready === 1'b1) begin
        fs_rvalid <= read_beats.size() > 0 && read_due[0] <= cycle;
        fs_rdata <= {random_word(), random_word(), random_word(), random_word()};
        fs_rlast <= read_beats.size() > 0 && read_beats[0] == 1;
      end

      if (fs_awvalid === 1'b1) write_addresses++;
      if (fs_wvalid === 1'b1) begin
        write_data++;
        writes++;
      end
      while (write_addresses > 0 && write_data > 0) begin
        write_addresses--;
        write_data--;
        response_due.push_back(int'(cycle) + 2);
      end
      if (fs_bvalid && fs_bready === 1'b1) void'(response_due.pop_front());
      if (!fs_bvalid || fs_bready === 1'b1)
        fs_bvalid <= response_due.size() > 0 && response_due[0] <= cycle;
    end
  end

  // MAIN
  initial begin
    longint window_start;
    longint tokens_before;
    longint entries_before;
    longint releases_before;
    void'($value$plusargs("window_from_ns=%f", window_from_ns));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("entry_cycles=%d", entry_cycles));

    // Both resets from time zero, as in the main bench
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge clk_cfg);
    #(3.0);
    rst_cfg_n = 1'b1;
    repeat (8) @(posedge clk);

    configure();
    streaming = 1'b1;
    $display("set-up done and sources started at %0d ps", longint'($realtime * 1000.0));
    if ($realtime >= window_from_ns) fail("the set-up ran into the activity window");

    #(window_from_ns - $realtime);
    window_start = cycle;
    tokens_before = tokens_taken;
    entries_before = entries_taken;
    releases_before = releases_taken;
    $display("window starts at %0d ps", longint'(window_from_ns * 1000.0));
    #(window_cycles * period_ns);
    $display("window ends at %0d ps", longint'($realtime * 1000.0));

    $display("in the window: %0d clk cycles, %0d tokens, %0d entries, %0d pictures released, %0d reads, %0d writes",
             cycle - window_start, tokens_taken - tokens_before, entries_taken - entries_before,
             releases_taken - releases_before, reads, writes);
    $display("entries waiting %0d, tokens waiting %0d", entry_queue.size(), token_queue.size());
    if (releases_taken - releases_before < 2) fail("fewer than two pictures released in the window");
    if (entries_taken - entries_before < (window_cycles / entry_cycles) * 9 / 10) fail("the engine fell behind the entries");
    if (reads != 0 || writes != 0) fail("the frame store was used without any loss");
    if (failures == 0) $display("IDLE PASS");
    else $display("IDLE FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
