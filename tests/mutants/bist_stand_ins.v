// Stand-ins for the memory BIST derivative's map proof: the SRAM wrapper with its self-test port as a box and the clock gate as a latch and an AND.
(* blackbox *)
module sram_256x32 (
  input         clk,
  input         test_mode,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [31:0] write_data,
  input  [31:0] write_mask,
  output [31:0] read_data,
  input         bist_enable,
  input         bist_memory_enable,
  input         bist_write_enable,
  input         bist_read_enable,
  input  [7:0]  bist_address,
  input  [31:0] bist_write_data,
  input  [31:0] bist_write_mask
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
