// Proof shell of fetch_unit, with each held output shown only while its valid is high.
module fetch_unit_held (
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
  output logic         fs_arvalid,
  input  logic         fs_arready,
  output logic [31:0]  fs_araddr,
  output logic [7:0]   fs_arlen,
  input  logic         fs_rvalid,
  output logic         fs_rready,
  input  logic [127:0] fs_rdata,
  input  logic [1:0]   fs_rresp,
  input  logic         fs_rlast,
  output logic         event_read_error,
  output logic         align_valid,
  input  logic         align_ready,
  output logic         align_grey,
  output logic [3:0]   align_luma_offset,
  output logic [3:0]   align_chroma_offset,
  output logic [2:0]   align_luma_x,
  output logic [2:0]   align_luma_y,
  output logic [2:0]   align_chroma_x,
  output logic [2:0]   align_chroma_y,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         store_valid,
  input  logic         store_ready,
  output logic [3:0]   store_tag,
  output logic [6:0]   store_col,
  output logic [5:0]   store_row,
  output logic [11:0]  store_stride,
  output logic [27:0]  store_luma_address,
  output logic [27:0]  store_chroma_address
);

  // UNIT
  logic [31:0]  unit_araddr;
  logic [7:0]   unit_arlen;
  logic [20:0]  unit_align;
  logic [127:0] unit_beat;
  logic [84:0]  unit_store;

  fetch_unit unit (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .reg_stride           (reg_stride),
    .reg_luma_base        (reg_luma_base),
    .reg_chroma_base      (reg_chroma_base),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready),
    .fetch_tag            (fetch_tag),
    .fetch_col            (fetch_col),
    .fetch_row            (fetch_row),
    .fetch_qx             (fetch_qx),
    .fetch_qy             (fetch_qy),
    .fetch_grey           (fetch_grey),
    .fs_arvalid           (fs_arvalid),
    .fs_arready           (fs_arready),
    .fs_araddr            (unit_araddr),
    .fs_arlen             (unit_arlen),
    .fs_rvalid            (fs_rvalid),
    .fs_rready            (fs_rready),
    .fs_rdata             (fs_rdata),
    .fs_rresp             (fs_rresp),
    .fs_rlast             (fs_rlast),
    .event_read_error     (event_read_error),
    .align_valid          (align_valid),
    .align_ready          (align_ready),
    .align_grey           (unit_align[20]),
    .align_luma_offset    (unit_align[19:16]),
    .align_chroma_offset  (unit_align[15:12]),
    .align_luma_x         (unit_align[11:9]),
    .align_luma_y         (unit_align[8:6]),
    .align_chroma_x       (unit_align[5:3]),
    .align_chroma_y       (unit_align[2:0]),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_data            (unit_beat),
    .store_valid          (store_valid),
    .store_ready          (store_ready),
    .store_tag            (unit_store[84:81]),
    .store_col            (unit_store[80:74]),
    .store_row            (unit_store[73:68]),
    .store_stride         (unit_store[67:56]),
    .store_luma_address   (unit_store[55:28]),
    .store_chroma_address (unit_store[27:0])
  );

  // QUALIFIED OUTPUTS
  // A word moves only on an edge where its valid and ready are both high, and
  // the aligner, the write unit and the frame store read these fields only
  // then. Each is forced to zero while its valid is low, since the derivative
  // holds its queue entries where the functional ECO's show other values.
  assign fs_araddr = unit_araddr & {32{fs_arvalid}};
  assign fs_arlen  = unit_arlen & {8{fs_arvalid}};
  assign beat_data = unit_beat & {128{beat_valid}};

  assign {align_grey, align_luma_offset, align_chroma_offset, align_luma_x, align_luma_y, align_chroma_x, align_chroma_y}
    = unit_align & {21{align_valid}};

  assign {store_tag, store_col, store_row, store_stride, store_luma_address, store_chroma_address}
    = unit_store & {85{store_valid}};

endmodule
