// Stand-ins for the functional ECO's map proof: the SRAM wrapper with test_mode as a box and the clock gate as a latch and an AND.
(* blackbox *)
module sram_256x32 (
  input         clk,
  input         test_mode,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [31:0] write_data,
  input  [31:0] write_mask,
  output [31:0] read_data
);
endmodule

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
