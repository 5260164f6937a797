// Wrapper of the 512 x 64 single-port SRAM macro with bit mask and self-test port.

module sram_512x64 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    output logic [63:0] read_data,

    input  logic        bist_enable,
    input  logic        bist_memory_enable,
    input  logic        bist_write_enable,
    input  logic        bist_read_enable,
    input  logic [8:0]  bist_address,
    input  logic [63:0] bist_write_data,
    input  logic [63:0] bist_write_mask
);

    // MACRO
    // A_MEN low blocks every access, so the write and read enables keep the
    // functional enable and test mode needs no other gate.
    logic macro_enable;

    assign macro_enable = enable & ~test_mode;

    // SELF-TEST ENABLES
    // Test mode holds the self-test port off as well, so a scan test never
    // reaches the memory through it.
    logic macro_bist_enable;
    logic macro_bist_memory_enable;
    logic macro_bist_write_enable;
    logic macro_bist_read_enable;

    assign macro_bist_enable        = bist_enable & ~test_mode;
    assign macro_bist_memory_enable = bist_memory_enable & ~test_mode;
    assign macro_bist_write_enable  = bist_write_enable & ~test_mode;
    assign macro_bist_read_enable   = bist_read_enable & ~test_mode;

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
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_enable),
        .A_BIST_MEN  (macro_bist_memory_enable),
        .A_BIST_WEN  (macro_bist_write_enable),
        .A_BIST_REN  (macro_bist_read_enable),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   (bist_write_mask)
    );

    // TEST MODE
    always_ff @(posedge clk) begin
        assert (!(test_mode && macro_enable));
        assert (!(test_mode && (macro_bist_enable || macro_bist_memory_enable
                                || macro_bist_write_enable || macro_bist_read_enable)));
    end

endmodule
