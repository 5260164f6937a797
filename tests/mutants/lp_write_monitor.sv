// Fails a run where the write unit's response port would use its skid word, or an input breaks the rules that keep it from doing so.
module lp_write_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       line_valid,
  input logic       line_ready,
  input logic [4:0] line_index,
  input logic       fs_wvalid,
  input logic       fs_wready,
  input logic       fs_bvalid,
  input logic       fs_bready,
  input logic       mark_valid,
  input logic       mark_ready,
  input logic       response_valid,
  input logic       response_ready
);

  int       lines = 0;
  int       responses = 0;
  int       marks = 0;
  int       breaks = 0;
  int       outstanding = 0;
  bit [4:0] line_number = 5'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 0;
      line_number <= 5'd0;
    end else begin
      if (line_valid && line_index != line_number) begin
        breaks++;
        $error("line %0d offered where line %0d was due", line_index, line_number);
      end
      if (fs_bvalid && outstanding == 0) begin
        breaks++;
        $error("a write response came with no write outstanding");
      end
      if (mark_valid && !mark_ready) begin
        breaks++;
        $error("a mark of the write unit waited");
      end
      if (response_valid && !response_ready && fs_bvalid && fs_bready) begin
        breaks++;
        $error("a write response arrived while the response port held one that waited");
      end
      if (line_valid && line_ready) begin
        lines++;
        line_number <= (line_number == 5'd23) ? 5'd0 : line_number + 5'd1;
      end
      if (fs_bvalid && fs_bready) responses++;
      if (mark_valid && mark_ready) marks++;
      outstanding <= outstanding + int'(fs_wvalid && fs_wready) - int'(fs_bvalid && fs_bready);
    end
  end

  final $display("write monitor: %0d lines, %0d responses, %0d marks, %0d broken rules", lines, responses, marks, breaks);

endmodule

bind write_unit lp_write_monitor write_rules (.*);
