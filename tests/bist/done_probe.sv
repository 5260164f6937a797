`timescale 1ns/1ps

module done_probe (
  input logic   clk,
  input logic   cfg_ack,
  input logic   done,                // the controller's DONE flag in the netlist
  input longint cycle,
  input longint start_ack
);

  // START
  // The bench keeps the clk cycle of the start's acknowledge once the write
  // returns, so the time of that acknowledge is taken from the last rise.
  realtime ack_time = 0.0;
  realtime start_time = 0.0;
  bit end_at_done = 1'b0;

  initial end_at_done = $test$plusargs("end_at_done");

  always @(posedge cfg_ack) ack_time = $realtime;

  always @(start_ack) begin
    if (start_ack != 0) start_time = ack_time;
  end

  // DONE
  // DONE is read at the falling edge, when the cycle count already holds the
  // rising edge that set it. With +end_at_done the run stops at that rising
  // edge, so that the activity ends with the test.
  realtime edge_time = 0.0;
  logic done_seen = 1'b0;

  always @(posedge clk) edge_time = $realtime;

  always @(posedge done) begin
    if (start_ack != 0 && end_at_done) begin
      $display("test window from %0d to %0d ps", longint'(start_time * 1000.0), longint'($realtime * 1000.0));
      $display("run ends at DONE");
      $finish;
    end
  end

  always @(negedge clk) begin
    if (start_ack != 0 && done === 1'b1 && done_seen !== 1'b1) begin
      $display("DONE rose %0d cycles after the start's acknowledge", cycle - start_ack);
      $display("test window from %0d to %0d ps", longint'(start_time * 1000.0), longint'(edge_time * 1000.0));
    end
    done_seen = done;
  end

endmodule

bind fault_tb done_probe probe (
  .clk       (clk),
  .cfg_ack   (cfg_ack),
  .done      (dut.\memory_test.done ),
  .cycle     (cycle),
  .start_ack (start_ack)
);
