// Kit clock gating cell, written from its Liberty statetable for netlists run in Verilator.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE || SCE;
  end

  assign GCLK = CLK && enable_latched;

endmodule
