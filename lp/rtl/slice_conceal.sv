// Slice-loss concealment engine, top level.
module slice_conceal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // LINK TOKENS
  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic [47:0]  tok_data,

  // MOTION FIELD
  input  logic         mf_valid,
  output logic         mf_ready,
  input  logic [47:0]  mf_data,

  // RELEASE AND DISPLAY START
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [31:0]  rel_data,
  input  logic         rel_start,
  input  logic [3:0]   rel_start_tag,

  // REGISTER PORT
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // FRAME STORE READ
  output logic         fs_arvalid,
  input  logic         fs_arready,
  output logic [31:0]  fs_araddr,
  output logic [7:0]   fs_arlen,
  output logic [2:0]   fs_arsize,
  output logic [1:0]   fs_arburst,
  output logic [3:0]   fs_arcache,
  output logic [2:0]   fs_arprot,
  input  logic         fs_rvalid,
  output logic         fs_rready,
  input  logic [127:0] fs_rdata,
  input  logic [1:0]   fs_rresp,
  input  logic         fs_rlast,

  // FRAME STORE WRITE
  output logic         fs_awvalid,
  input  logic         fs_awready,
  output logic [31:0]  fs_awaddr,
  output logic [7:0]   fs_awlen,
  output logic [2:0]   fs_awsize,
  output logic [1:0]   fs_awburst,
  output logic [3:0]   fs_awcache,
  output logic [2:0]   fs_awprot,
  output logic         fs_wvalid,
  input  logic         fs_wready,
  output logic [127:0] fs_wdata,
  output logic [15:0]  fs_wstrb,
  output logic         fs_wlast,
  input  logic         fs_bvalid,
  output logic         fs_bready,
  input  logic [1:0]   fs_bresp
);

  // RESETS
  logic core_reset_n;
  logic cfg_reset_n;

  reset_sync core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_reset_n)
  );

  // SCAN
  // The chains are stitched in the layout, which also connects scan_in.
  assign scan_out = '0;

  // CONSTANT AXI4 FIELDS
  // Every transfer is a 16-byte incrementing beat of normal, non-cacheable, bufferable memory, and every write is a single full beat.
  assign fs_arsize  = 3'd4;
  assign fs_arburst = 2'd1;
  assign fs_arcache = 4'b0011;
  assign fs_arprot  = 3'b000;
  assign fs_awlen   = 8'd0;
  assign fs_awsize  = 3'd4;
  assign fs_awburst = 2'd1;
  assign fs_awcache = 4'b0011;
  assign fs_awprot  = 3'b000;
  assign fs_wstrb   = 16'hFFFF;
  assign fs_wlast   = 1'b1;

  // REGISTER PORT AND FILE
  logic         reg_access;
  logic         reg_write;
  logic [15:0]  reg_address;
  logic [31:0]  reg_write_data;
  logic [31:0]  reg_read_data;
  logic         reg_enable;
  logic [6:0]   reg_pic_width;
  logic [5:0]   reg_pic_height;
  logic [11:0]  reg_stride;
  logic [111:0] reg_luma_base;
  logic [111:0] reg_chroma_base;
  logic [23:0]  reg_display_delay;
  logic [19:0]  reg_row_time;
  logic [19:0]  reg_lead;

  logic         event_released;
  logic         event_token_dropped;
  logic         event_tag_error;
  logic         event_format_error;
  logic         event_entry_discarded;
  logic         event_entry_ignored;
  logic         event_late_conceal;
  logic         event_read_error;
  logic         event_write_error;
  logic         event_concealed;
  logic         event_deadline_row;
  logic [15:0]  status;
  logic [7:0]   vector_latency_max;

  register_port port (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (cfg_reset_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  register_file registers (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .reg_access            (reg_access),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_read_data         (reg_read_data),
    .reg_enable            (reg_enable),
    .reg_pic_width         (reg_pic_width),
    .reg_pic_height        (reg_pic_height),
    .reg_stride            (reg_stride),
    .reg_luma_base         (reg_luma_base),
    .reg_chroma_base       (reg_chroma_base),
    .reg_display_delay     (reg_display_delay),
    .reg_row_time          (reg_row_time),
    .reg_lead              (reg_lead),
    .event_released        (event_released),
    .event_token_dropped   (event_token_dropped),
    .event_tag_error       (event_tag_error),
    .event_format_error    (event_format_error),
    .event_entry_discarded (event_entry_discarded),
    .event_entry_ignored   (event_entry_ignored),
    .event_late_conceal    (event_late_conceal),
    .event_read_error      (event_read_error),
    .event_write_error     (event_write_error),
    .event_concealed       (event_concealed),
    .event_deadline_row    (event_deadline_row),
    .status                (status),
    .vector_latency_max    (vector_latency_max)
  );

  // SLICE TRACKER
  logic         tracker_sched_valid;
  logic         tracker_sched_ready;
  logic [3:0]   tracker_sched_tag;
  logic [6:0]   tracker_sched_col;
  logic [5:0]   tracker_sched_row;
  logic         tracker_sched_first;

  logic         head_valid;
  logic [3:0]   head_tag;
  logic         head_first;
  logic [11:0]  head_decoded;
  logic         head_start;
  logic         head_complete;
  logic [11:0]  head_concealed;
  logic [3:0]   head_flags;
  logic         released;
  logic         display_start;
  logic [3:0]   display_start_tag;
  logic         mark_done;
  logic [5:0]   mark_done_row;

  logic [6:0]   head_pic_width;
  logic [5:0]   head_pic_height;
  logic [11:0]  head_pic_size;
  logic [11:0]  head_stride;
  logic [27:0]  head_luma_base;
  logic [27:0]  head_luma_reference;
  logic [27:0]  head_chroma_base;
  logic [27:0]  head_chroma_reference;

  slice_tracker tracker (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .tok_valid           (tok_valid),
    .tok_ready           (tok_ready),
    .tok_data            (tok_data),
    .reg_enable          (reg_enable),
    .reg_pic_width       (reg_pic_width),
    .reg_pic_height      (reg_pic_height),
    .reg_stride          (reg_stride),
    .reg_luma_base       (reg_luma_base),
    .reg_chroma_base     (reg_chroma_base),
    .reg_display_delay   (reg_display_delay),
    .reg_row_time        (reg_row_time),
    .reg_lead            (reg_lead),
    .sched_valid         (tracker_sched_valid),
    .sched_ready         (tracker_sched_ready),
    .sched_tag           (tracker_sched_tag),
    .sched_col           (tracker_sched_col),
    .sched_row           (tracker_sched_row),
    .sched_first         (tracker_sched_first),
    .head_valid          (head_valid),
    .head_tag            (head_tag),
    .head_first          (head_first),
    .head_decoded        (head_decoded),
    .head_start          (head_start),
    .head_complete       (head_complete),
    .head_concealed      (head_concealed),
    .head_flags          (head_flags),
    .released            (released),
    .head_pic_width      (head_pic_width),
    .head_pic_height     (head_pic_height),
    .head_pic_size       (head_pic_size),
    .head_stride         (head_stride),
    .head_luma_base      (head_luma_base),
    .head_luma_reference (head_luma_reference),
    .head_chroma_base    (head_chroma_base),
    .head_chroma_reference (head_chroma_reference),
    .display_start       (display_start),
    .display_start_tag   (display_start_tag),
    .mark_done           (mark_done),
    .mark_done_row       (mark_done_row),
    .event_read_error    (event_read_error),
    .event_write_error   (event_write_error),
    .event_token_dropped (event_token_dropped),
    .event_tag_error     (event_tag_error),
    .event_format_error  (event_format_error),
    .event_late_conceal  (event_late_conceal),
    .event_concealed     (event_concealed),
    .event_deadline_row  (event_deadline_row),
    .status              (status)
  );

  // TRACKER TO EXTRAPOLATOR STAGE
  logic         sched_valid;
  logic         sched_ready;
  logic [3:0]   sched_tag;
  logic [6:0]   sched_col;
  logic [5:0]   sched_row;
  logic         sched_first;

  pipeline_register #(
    .WIDTH (18)
  ) sched_stage (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (tracker_sched_valid),
    .in_ready  (tracker_sched_ready),
    .in_data   ({tracker_sched_tag, tracker_sched_col, tracker_sched_row, tracker_sched_first}),
    .out_valid (sched_valid),
    .out_ready (sched_ready),
    .out_data  ({sched_tag, sched_col, sched_row, sched_first})
  );

  // MOTION FIELD STORE
  logic [7:0]   bank_read;
  logic [71:0]  bank_address;
  logic [511:0] bank_data;

  logic         wb_valid;
  logic         wb_ready;
  logic [3:0]   wb_tag;
  logic [6:0]   wb_col;
  logic [5:0]   wb_row;
  logic [13:0]  wb_mvx;
  logic [11:0]  wb_mvy;

  logic         store_entry_valid;
  logic         store_entry_ready;
  logic [3:0]   store_entry_tag;
  logic [6:0]   store_entry_col;
  logic [5:0]   store_entry_row;
  logic [13:0]  store_entry_mvx;
  logic [11:0]  store_entry_mvy;
  logic [3:0]   store_entry_dist;
  logic         store_entry_intra;

  motion_field_store store (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .head_pic_width        (head_pic_width),
    .head_pic_size         (head_pic_size),
    .head_valid            (head_valid),
    .head_tag              (head_tag),
    .head_decoded          (head_decoded),
    .mf_valid              (mf_valid),
    .mf_ready              (mf_ready),
    .mf_data               (mf_data),
    .bank_read             (bank_read),
    .bank_address          (bank_address),
    .bank_data             (bank_data),
    .wb_valid              (wb_valid),
    .wb_ready              (wb_ready),
    .wb_tag                (wb_tag),
    .wb_col                (wb_col),
    .wb_row                (wb_row),
    .wb_mvx                (wb_mvx),
    .wb_mvy                (wb_mvy),
    .entry_valid           (store_entry_valid),
    .entry_ready           (store_entry_ready),
    .entry_tag             (store_entry_tag),
    .entry_col             (store_entry_col),
    .entry_row             (store_entry_row),
    .entry_mvx             (store_entry_mvx),
    .entry_mvy             (store_entry_mvy),
    .entry_dist            (store_entry_dist),
    .entry_intra           (store_entry_intra),
    .event_entry_discarded (event_entry_discarded)
  );

  // VECTOR EXTRAPOLATOR
  logic         fetch_valid;
  logic         fetch_ready;
  logic [3:0]   fetch_tag;
  logic [6:0]   fetch_col;
  logic [5:0]   fetch_row;
  logic [12:0]  fetch_qx;
  logic [11:0]  fetch_qy;
  logic         fetch_grey;

  vector_extrapolator extrapolator (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .head_pic_width     (head_pic_width),
    .head_pic_height    (head_pic_height),
    .sched_valid        (sched_valid),
    .sched_ready        (sched_ready),
    .sched_tag          (sched_tag),
    .sched_col          (sched_col),
    .sched_row          (sched_row),
    .sched_first        (sched_first),
    .bank_read          (bank_read),
    .bank_address       (bank_address),
    .bank_data          (bank_data),
    .wb_valid           (wb_valid),
    .wb_ready           (wb_ready),
    .wb_tag             (wb_tag),
    .wb_col             (wb_col),
    .wb_row             (wb_row),
    .wb_mvx             (wb_mvx),
    .wb_mvy             (wb_mvy),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_tag          (fetch_tag),
    .fetch_col          (fetch_col),
    .fetch_row          (fetch_row),
    .fetch_qx           (fetch_qx),
    .fetch_qy           (fetch_qy),
    .fetch_grey         (fetch_grey),
    .vector_latency_max (vector_latency_max)
  );

  // CONCEALMENT DATAPATH
  // Eight lanes give one output line every two cycles, which still outruns the read port's 52 beats a macroblock.
  localparam int LANES = 8;

  logic         datapath_mark_valid;
  logic         datapath_mark_ready;
  logic [3:0]   datapath_mark_tag;
  logic [6:0]   datapath_mark_col;
  logic [5:0]   datapath_mark_row;

  conceal_datapath #(
    .LANES (LANES)
  ) datapath (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .head_stride       (head_stride),
    .head_luma_base    (head_luma_base),
    .head_luma_reference (head_luma_reference),
    .head_chroma_base  (head_chroma_base),
    .head_chroma_reference (head_chroma_reference),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_tag         (fetch_tag),
    .fetch_col         (fetch_col),
    .fetch_row         (fetch_row),
    .fetch_qx          (fetch_qx),
    .fetch_qy          (fetch_qy),
    .fetch_grey        (fetch_grey),
    .mark_valid        (datapath_mark_valid),
    .mark_ready        (datapath_mark_ready),
    .mark_tag          (datapath_mark_tag),
    .mark_col          (datapath_mark_col),
    .mark_row          (datapath_mark_row),
    .event_read_error  (event_read_error),
    .event_write_error (event_write_error),
    .fs_arvalid        (fs_arvalid),
    .fs_arready        (fs_arready),
    .fs_araddr         (fs_araddr),
    .fs_arlen          (fs_arlen),
    .fs_rvalid         (fs_rvalid),
    .fs_rready         (fs_rready),
    .fs_rdata          (fs_rdata),
    .fs_rresp          (fs_rresp),
    .fs_rlast          (fs_rlast),
    .fs_awvalid        (fs_awvalid),
    .fs_awready        (fs_awready),
    .fs_awaddr         (fs_awaddr),
    .fs_wvalid         (fs_wvalid),
    .fs_wready         (fs_wready),
    .fs_wdata          (fs_wdata),
    .fs_bvalid         (fs_bvalid),
    .fs_bready         (fs_bready),
    .fs_bresp          (fs_bresp)
  );

  // STORE TO MAP STAGE
  logic         entry_valid;
  logic         entry_ready;
  logic [3:0]   entry_tag;
  logic [6:0]   entry_col;
  logic [5:0]   entry_row;
  logic [13:0]  entry_mvx;
  logic [11:0]  entry_mvy;
  logic [3:0]   entry_dist;
  logic         entry_intra;

  pipeline_register #(
    .WIDTH (48)
  ) entry_stage (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (store_entry_valid),
    .in_ready  (store_entry_ready),
    .in_data   ({store_entry_tag, store_entry_col, store_entry_row, store_entry_mvx,
                 store_entry_mvy, store_entry_dist, store_entry_intra}),
    .out_valid (entry_valid),
    .out_ready (entry_ready),
    .out_data  ({entry_tag, entry_col, entry_row, entry_mvx, entry_mvy, entry_dist, entry_intra})
  );

  // DATAPATH TO MAP STAGE
  logic         mark_valid;
  logic         mark_ready;
  logic [3:0]   mark_tag;
  logic [6:0]   mark_col;
  logic [5:0]   mark_row;

  pipeline_register #(
    .WIDTH (17)
  ) mark_stage (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (datapath_mark_valid),
    .in_ready  (datapath_mark_ready),
    .in_data   ({datapath_mark_tag, datapath_mark_col, datapath_mark_row}),
    .out_valid (mark_valid),
    .out_ready (mark_ready),
    .out_data  ({mark_tag, mark_col, mark_row})
  );

  // PROPAGATION MAP
  logic         map_count_valid;
  logic [3:0]   map_count_tag;
  logic [11:0]  map_final_count;
  logic [11:0]  map_damaged_count;

  propagation_map map (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .head_pic_width      (head_pic_width),
    .head_pic_height     (head_pic_height),
    .head_valid          (head_valid),
    .head_tag            (head_tag),
    .head_first          (head_first),
    .head_start          (head_start),
    .released            (released),
    .entry_valid         (entry_valid),
    .entry_ready         (entry_ready),
    .entry_tag           (entry_tag),
    .entry_col           (entry_col),
    .entry_row           (entry_row),
    .entry_mvx           (entry_mvx),
    .entry_mvy           (entry_mvy),
    .entry_dist          (entry_dist),
    .entry_intra         (entry_intra),
    .mark_valid          (mark_valid),
    .mark_ready          (mark_ready),
    .mark_tag            (mark_tag),
    .mark_col            (mark_col),
    .mark_row            (mark_row),
    .mark_done           (mark_done),
    .mark_done_row       (mark_done_row),
    .count_valid         (map_count_valid),
    .count_tag           (map_count_tag),
    .final_count         (map_final_count),
    .damaged_count       (map_damaged_count),
    .event_entry_ignored (event_entry_ignored)
  );

  // MAP TO RELEASE STAGE
  logic         count_valid;
  logic [3:0]   count_tag;
  logic [11:0]  final_count;
  logic [11:0]  damaged_count;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count_valid   <= 1'b0;
      count_tag     <= '0;
      final_count   <= '0;
      damaged_count <= '0;
    end else begin
      count_valid   <= map_count_valid;
      count_tag     <= map_count_tag;
      final_count   <= map_final_count;
      damaged_count <= map_damaged_count;
    end
  end

  // RELEASE
  release_unit release_control (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .head_pic_size     (head_pic_size),
    .head_valid        (head_valid),
    .head_tag          (head_tag),
    .head_start        (head_start),
    .head_complete     (head_complete),
    .head_concealed    (head_concealed),
    .head_flags        (head_flags),
    .count_valid       (count_valid),
    .count_tag         (count_tag),
    .final_count       (final_count),
    .damaged_count     (damaged_count),
    .rel_valid         (rel_valid),
    .rel_ready         (rel_ready),
    .rel_data          (rel_data),
    .rel_start         (rel_start),
    .rel_start_tag     (rel_start_tag),
    .released          (released),
    .event_released    (event_released),
    .display_start     (display_start),
    .display_start_tag (display_start_tag)
  );

endmodule
