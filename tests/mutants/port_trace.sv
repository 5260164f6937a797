// Writes the outputs of every clk and clk_cfg cycle to the file named by +trace.
module port_trace (
  input logic         clk,
  input logic         clk_cfg,
  input logic         tok_ready,
  input logic         mf_ready,
  input logic         rel_valid,
  input logic [31:0]  rel_data,
  input logic         fs_arvalid,
  input logic [31:0]  fs_araddr,
  input logic [7:0]   fs_arlen,
  input logic         fs_rready,
  input logic         fs_awvalid,
  input logic [31:0]  fs_awaddr,
  input logic         fs_wvalid,
  input logic [127:0] fs_wdata,
  input logic         fs_bready,
  input logic         cfg_ack,
  input logic [31:0]  cfg_rdata
);

  int    file;
  longint cycle = 0;
  string name;

  initial begin
    if (!$value$plusargs("trace=%s", name)) $fatal(1, "port_trace needs +trace=FILE");
    file = $fopen(name, "w");
  end

  always @(posedge clk) begin
    $fwrite(file, "%0d clk tok_ready=%b mf_ready=%b rel_valid=%b rel_data=%h fs_arvalid=%b fs_araddr=%h fs_arlen=%h fs_rready=%b fs_awvalid=%b fs_awaddr=%h fs_wvalid=%b fs_wdata=%h fs_bready=%b\n",
            cycle, tok_ready, mf_ready, rel_valid, rel_data, fs_arvalid, fs_araddr, fs_arlen, fs_rready,
            fs_awvalid, fs_awaddr, fs_wvalid, fs_wdata, fs_bready);
    cycle++;
  end

  always @(posedge clk_cfg) $fwrite(file, "%0d clk_cfg cfg_ack=%b cfg_rdata=%h\n", cycle, cfg_ack, cfg_rdata);

endmodule

bind slice_conceal port_trace trace (.*);
