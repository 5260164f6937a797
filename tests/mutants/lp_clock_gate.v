// Stand-in for the clock gate in the proofs: a latch and an AND, which formalff turns into an enable.
module clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);

  reg open;

  always @* if (!clk) open = enable | scan_en;

  assign gated_clk = clk & open;

endmodule
