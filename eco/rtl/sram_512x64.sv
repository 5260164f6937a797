// Wrapper of the 512 x 64 single-port SRAM macro with bit mask.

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
    // A_MEN low blocks every access, so the write and read enables keep the
    // functional enable and test mode needs no other gate.
    logic macro_enable;

    assign macro_enable = enable & ~test_mode;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // TEST MODE
    always_ff @(posedge clk) begin
        assert (!(test_mode && macro_enable));
    end

endmodule
