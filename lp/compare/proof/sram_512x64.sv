// Proof copy of the 512 x 64 SRAM wrapper, with the pins that no access reads held at zero.
module sram_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  // MACRO
  // The macro takes nothing on an edge with A_MEN low, a read ignores the
  // mask and the data, and a write ignores the data where the mask is low.
  // Those pins are forced to zero, so that only pins of an access are compared.
  logic        macro_enable;
  logic        macro_write;
  logic [63:0] macro_mask;

  assign macro_enable = enable & ~test_mode;
  assign macro_write  = macro_enable & write;
  assign macro_mask   = write_mask & {64{macro_write}};

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_enable & ~write),
    .A_ADDR      (address & {9{macro_enable}}),
    .A_DIN       (write_data & macro_mask),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (macro_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
