module memory_cones_bad (clk,
    rst_n,
    scan_en,
    scan_in,
    read_enable,
    data_in,
    data_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input read_enable;
 input data_in;
 output data_out;

 wire held;
 wire held_n;
 wire select_n;
 wire address0;
 wire zero;
 wire [31:0] dout;

 sg13g2_dfrbp_1 u_hold (.CLK(clk),
    .RESET_B(rst_n),
    .D(data_in),
    .Q(held),
    .Q_N(held_n));
 sg13g2_nand2_1 u_gate (.A(held),
    .B(read_enable),
    .Y(select_n));
 sg13g2_inv_1 u_select (.A(select_n),
    .Y(address0));
 sg13g2_tielo u_zero (.L_LO(zero));
 RM_IHPSG13_1P_256x32_c2_bm_bist u_memory (.A_CLK(clk),
    .A_ADDR({zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    address0}),
    .A_MEN(read_enable),
    .A_REN(read_enable),
    .A_WEN(zero),
    .A_DOUT(dout));
 sg13g2_sdfrbpq_1 u_capture (.CLK(clk),
    .RESET_B(rst_n),
    .D(dout[0]),
    .SCD(scan_in),
    .SCE(scan_en),
    .Q(data_out));
endmodule
