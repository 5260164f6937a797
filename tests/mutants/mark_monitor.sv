// Fails a run where a concealment mark waits at the map's input.
module mark_monitor (
  input logic clk,
  input logic rst_n,
  input logic mark_valid,
  input logic mark_ready
);

  int marks = 0;
  int waits = 0;

  always @(posedge clk) begin
    if (rst_n && mark_valid) begin
      if (mark_ready) begin
        marks++;
      end else begin
        waits++;
        $error("a mark waited for the map");
      end
    end
  end

  final $display("mark monitor: %0d marks taken, %0d cycles of waiting", marks, waits);

endmodule

bind propagation_map mark_monitor mark_wait (.*);
