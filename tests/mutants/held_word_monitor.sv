// Fails a run where a store bank's output in test mode is not the word of its last read.
module held_word_monitor (
  input logic        clk,
  input logic        test_mode,
  input logic        enable,
  input logic        write,
  input logic [63:0] read_data
);

  logic [63:0] last_read;
  logic        read_edge = 1'b0;
  logic        write_last = 1'b0;       // the last access before test mode was a write
  bit          read_seen = 1'b0;
  int          checked = 0;
  int          differed = 0;

  // LAST READ
  // The edge is judged by the pins before it, and the word is taken at the
  // falling edge, after the macro's output register has loaded.
  always @(posedge clk) begin
    read_edge <= enable & ~write & ~test_mode;
    if (enable && !test_mode) write_last <= write;
  end

  always @(negedge clk) begin
    if (read_edge) begin
      last_read = read_data;
      read_seen = 1'b1;
    end
  end

  // TEST MODE
  // The capture flops behind the bank load this output, so it must stay the
  // last read word for the whole test, unknown where no read came first.
  always @(negedge clk) begin
    if (test_mode === 1'b1) begin
      checked++;
      if (read_data !== last_read) begin
        differed++;
        if (differed == 1) $error("held word of %m is %h, not the last read word %h", read_data, last_read);
      end
    end
  end

  final begin
    $display("held word monitor: %m: %0d test-mode cycles, %0d differed, %s, last access before test mode a %s",
             checked, differed, read_seen ? "read before" : "never read", write_last ? "write" : "read");
    if (checked == 0) $error("held word of %m never checked: no test-mode cycle");
  end

endmodule

bind sram_512x64 held_word_monitor held_word (.*);
