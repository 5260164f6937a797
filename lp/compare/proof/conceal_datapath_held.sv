// Proof shell of conceal_datapath at the block's eight lanes, with each held output shown only while its valid is high.
module conceal_datapath_held (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  reg_stride,
  input  logic [111:0] reg_luma_base,
  input  logic [111:0] reg_chroma_base,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [3:0]   fetch_tag,
  input  logic [6:0]   fetch_col,
  input  logic [5:0]   fetch_row,
  input  logic [12:0]  fetch_qx,
  input  logic [11:0]  fetch_qy,
  input  logic         fetch_grey,
  output logic         mark_valid,
  input  logic         mark_ready,
  output logic [3:0]   mark_tag,
  output logic [6:0]   mark_col,
  output logic [5:0]   mark_row,
  output logic         event_read_error,
  output logic         event_write_error,
  output logic         fs_arvalid,
  input  logic         fs_arready,
  output logic [31:0]  fs_araddr,
  output logic [7:0]   fs_arlen,
  input  logic         fs_rvalid,
  output logic         fs_rready,
  input  logic [127:0] fs_rdata,
  input  logic [1:0]   fs_rresp,
  input  logic         fs_rlast,
  output logic         fs_awvalid,
  input  logic         fs_awready,
  output logic [31:0]  fs_awaddr,
  output logic         fs_wvalid,
  input  logic         fs_wready,
  output logic [127:0] fs_wdata,
  input  logic         fs_bvalid,
  output logic         fs_bready,
  input  logic [1:0]   fs_bresp
);

  // UNIT
  logic [31:0]  unit_araddr;
  logic [7:0]   unit_arlen;
  logic [31:0]  unit_awaddr;
  logic [127:0] unit_wdata;

  conceal_datapath #(
    .LANES (8)
  ) unit (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .reg_stride        (reg_stride),
    .reg_luma_base     (reg_luma_base),
    .reg_chroma_base   (reg_chroma_base),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_tag         (fetch_tag),
    .fetch_col         (fetch_col),
    .fetch_row         (fetch_row),
    .fetch_qx          (fetch_qx),
    .fetch_qy          (fetch_qy),
    .fetch_grey        (fetch_grey),
    .mark_valid        (mark_valid),
    .mark_ready        (mark_ready),
    .mark_tag          (mark_tag),
    .mark_col          (mark_col),
    .mark_row          (mark_row),
    .event_read_error  (event_read_error),
    .event_write_error (event_write_error),
    .fs_arvalid        (fs_arvalid),
    .fs_arready        (fs_arready),
    .fs_araddr         (unit_araddr),
    .fs_arlen          (unit_arlen),
    .fs_rvalid         (fs_rvalid),
    .fs_rready         (fs_rready),
    .fs_rdata          (fs_rdata),
    .fs_rresp          (fs_rresp),
    .fs_rlast          (fs_rlast),
    .fs_awvalid        (fs_awvalid),
    .fs_awready        (fs_awready),
    .fs_awaddr         (unit_awaddr),
    .fs_wvalid         (fs_wvalid),
    .fs_wready         (fs_wready),
    .fs_wdata          (unit_wdata),
    .fs_bvalid         (fs_bvalid),
    .fs_bready         (fs_bready),
    .fs_bresp          (fs_bresp)
  );

  // QUALIFIED OUTPUTS
  // The frame store takes an address or a data word only on an edge where
  // its valid and ready are both high, so each is forced to zero while its
  // valid is low.
  assign fs_araddr = unit_araddr & {32{fs_arvalid}};
  assign fs_arlen  = unit_arlen & {8{fs_arvalid}};
  assign fs_awaddr = unit_awaddr & {32{fs_awvalid}};
  assign fs_wdata  = unit_wdata & {128{fs_wvalid}};

endmodule
