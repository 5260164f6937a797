// Propagation map against its mutated copy, with the macros cut out and their read data shared.
module propagation_map_proof (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [6:0]  head_pic_width,
  input  [5:0]  head_pic_height,
  input         head_valid,
  input  [3:0]  head_tag,
  input         head_first,
  input         head_start,
  input         released,
  input         entry_valid,
  input  [3:0]  entry_tag,
  input  [6:0]  entry_col,
  input  [5:0]  entry_row,
  input  [13:0] entry_mvx,
  input  [11:0] entry_mvy,
  input  [3:0]  entry_dist,
  input         entry_intra,
  input         mark_valid,
  input  [3:0]  mark_tag,
  input  [6:0]  mark_col,
  input  [5:0]  mark_row,
  input  [31:0] read_data_0,
  input  [31:0] read_data_1,
  input  [31:0] read_data_2,
  input  [31:0] read_data_3
);

  // ORIGINAL AND MUTANT
  // Each macro's pins are ports of the unit here. Both copies read the same data,
  // which holds while their pins agree.
  wire        entry_ready_original;
  wire        mark_ready_original;
  wire        mark_done_original;
  wire [5:0]  mark_done_row_original;
  wire        count_valid_original;
  wire [3:0]  count_tag_original;
  wire [11:0] final_count_original;
  wire [11:0] damaged_count_original;
  wire        event_entry_ignored_original;
  wire        map0_clk_original;
  wire        map0_enable_original;
  wire        map0_write_original;
  wire [7:0]  map0_address_original;
  wire [31:0] map0_write_data_original;
  wire [31:0] map0_write_mask_original;
  wire        map1_clk_original;
  wire        map1_enable_original;
  wire        map1_write_original;
  wire [7:0]  map1_address_original;
  wire [31:0] map1_write_data_original;
  wire [31:0] map1_write_mask_original;
  wire        map2_clk_original;
  wire        map2_enable_original;
  wire        map2_write_original;
  wire [7:0]  map2_address_original;
  wire [31:0] map2_write_data_original;
  wire [31:0] map2_write_mask_original;
  wire        map3_clk_original;
  wire        map3_enable_original;
  wire        map3_write_original;
  wire [7:0]  map3_address_original;
  wire [31:0] map3_write_data_original;
  wire [31:0] map3_write_mask_original;
  wire        entry_ready_mutant;
  wire        mark_ready_mutant;
  wire        mark_done_mutant;
  wire [5:0]  mark_done_row_mutant;
  wire        count_valid_mutant;
  wire [3:0]  count_tag_mutant;
  wire [11:0] final_count_mutant;
  wire [11:0] damaged_count_mutant;
  wire        event_entry_ignored_mutant;
  wire        map0_clk_mutant;
  wire        map0_enable_mutant;
  wire        map0_write_mutant;
  wire [7:0]  map0_address_mutant;
  wire [31:0] map0_write_data_mutant;
  wire [31:0] map0_write_mask_mutant;
  wire        map1_clk_mutant;
  wire        map1_enable_mutant;
  wire        map1_write_mutant;
  wire [7:0]  map1_address_mutant;
  wire [31:0] map1_write_data_mutant;
  wire [31:0] map1_write_mask_mutant;
  wire        map2_clk_mutant;
  wire        map2_enable_mutant;
  wire        map2_write_mutant;
  wire [7:0]  map2_address_mutant;
  wire [31:0] map2_write_data_mutant;
  wire [31:0] map2_write_mask_mutant;
  wire        map3_clk_mutant;
  wire        map3_enable_mutant;
  wire        map3_write_mutant;
  wire [7:0]  map3_address_mutant;
  wire [31:0] map3_write_data_mutant;
  wire [31:0] map3_write_mask_mutant;

  propagation_map original (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .head_pic_width      (head_pic_width),
    .head_pic_height     (head_pic_height),
    .head_valid          (head_valid),
    .head_tag            (head_tag),
    .head_first          (head_first),
    .head_start          (head_start),
    .released            (released),
    .entry_valid         (entry_valid),
    .entry_tag           (entry_tag),
    .entry_col           (entry_col),
    .entry_row           (entry_row),
    .entry_mvx           (entry_mvx),
    .entry_mvy           (entry_mvy),
    .entry_dist          (entry_dist),
    .entry_intra         (entry_intra),
    .mark_valid          (mark_valid),
    .mark_tag            (mark_tag),
    .mark_col            (mark_col),
    .mark_row            (mark_row),
    .entry_ready         (entry_ready_original),
    .mark_ready          (mark_ready_original),
    .mark_done           (mark_done_original),
    .mark_done_row       (mark_done_row_original),
    .count_valid         (count_valid_original),
    .count_tag           (count_tag_original),
    .final_count         (final_count_original),
    .damaged_count       (damaged_count_original),
    .event_entry_ignored (event_entry_ignored_original),
    .u_map0_clk          (map0_clk_original),
    .u_map0_enable       (map0_enable_original),
    .u_map0_write        (map0_write_original),
    .u_map0_address      (map0_address_original),
    .u_map0_write_data   (map0_write_data_original),
    .u_map0_write_mask   (map0_write_mask_original),
    .u_map0_read_data    (read_data_0),
    .u_map1_clk          (map1_clk_original),
    .u_map1_enable       (map1_enable_original),
    .u_map1_write        (map1_write_original),
    .u_map1_address      (map1_address_original),
    .u_map1_write_data   (map1_write_data_original),
    .u_map1_write_mask   (map1_write_mask_original),
    .u_map1_read_data    (read_data_1),
    .u_map2_clk          (map2_clk_original),
    .u_map2_enable       (map2_enable_original),
    .u_map2_write        (map2_write_original),
    .u_map2_address      (map2_address_original),
    .u_map2_write_data   (map2_write_data_original),
    .u_map2_write_mask   (map2_write_mask_original),
    .u_map2_read_data    (read_data_2),
    .u_map3_clk          (map3_clk_original),
    .u_map3_enable       (map3_enable_original),
    .u_map3_write        (map3_write_original),
    .u_map3_address      (map3_address_original),
    .u_map3_write_data   (map3_write_data_original),
    .u_map3_write_mask   (map3_write_mask_original),
    .u_map3_read_data    (read_data_3)
  );

  propagation_map_mutant mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .head_pic_width      (head_pic_width),
    .head_pic_height     (head_pic_height),
    .head_valid          (head_valid),
    .head_tag            (head_tag),
    .head_first          (head_first),
    .head_start          (head_start),
    .released            (released),
    .entry_valid         (entry_valid),
    .entry_tag           (entry_tag),
    .entry_col           (entry_col),
    .entry_row           (entry_row),
    .entry_mvx           (entry_mvx),
    .entry_mvy           (entry_mvy),
    .entry_dist          (entry_dist),
    .entry_intra         (entry_intra),
    .mark_valid          (mark_valid),
    .mark_tag            (mark_tag),
    .mark_col            (mark_col),
    .mark_row            (mark_row),
    .entry_ready         (entry_ready_mutant),
    .mark_ready          (mark_ready_mutant),
    .mark_done           (mark_done_mutant),
    .mark_done_row       (mark_done_row_mutant),
    .count_valid         (count_valid_mutant),
    .count_tag           (count_tag_mutant),
    .final_count         (final_count_mutant),
    .damaged_count       (damaged_count_mutant),
    .event_entry_ignored (event_entry_ignored_mutant),
    .u_map0_clk          (map0_clk_mutant),
    .u_map0_enable       (map0_enable_mutant),
    .u_map0_write        (map0_write_mutant),
    .u_map0_address      (map0_address_mutant),
    .u_map0_write_data   (map0_write_data_mutant),
    .u_map0_write_mask   (map0_write_mask_mutant),
    .u_map0_read_data    (read_data_0),
    .u_map1_clk          (map1_clk_mutant),
    .u_map1_enable       (map1_enable_mutant),
    .u_map1_write        (map1_write_mutant),
    .u_map1_address      (map1_address_mutant),
    .u_map1_write_data   (map1_write_data_mutant),
    .u_map1_write_mask   (map1_write_mask_mutant),
    .u_map1_read_data    (read_data_1),
    .u_map2_clk          (map2_clk_mutant),
    .u_map2_enable       (map2_enable_mutant),
    .u_map2_write        (map2_write_mutant),
    .u_map2_address      (map2_address_mutant),
    .u_map2_write_data   (map2_write_data_mutant),
    .u_map2_write_mask   (map2_write_mask_mutant),
    .u_map2_read_data    (read_data_2),
    .u_map3_clk          (map3_clk_mutant),
    .u_map3_enable       (map3_enable_mutant),
    .u_map3_write        (map3_write_mutant),
    .u_map3_address      (map3_address_mutant),
    .u_map3_write_data   (map3_write_data_mutant),
    .u_map3_write_mask   (map3_write_mask_mutant),
    .u_map3_read_data    (read_data_3)
  );

  // CLOCK AND RESET
  // Every step is one clk cycle. clk itself stays low, so the count gate's latch
  // passes its enable, as it does ahead of each rising edge.
  always @* assume (!clk);
  always @* if ($initstate) assume (!rst_n);

  // MARK INPUT
  // Outside reset, the buffer in front of the map changes its word only together
  // with a mark, as pipeline_register_proof.sv proves. The datapath never waits
  // for the map to take a mark, because marks come at least 24 cycles apart.
  // That rests on the whole engine and is assumed here, not proved. Without
  // MARK_RULES the proof takes no rule of the inputs and scan_en is free.
`ifdef MARK_RULES
  wire [16:0] mark_fields = {mark_tag, mark_col, mark_row};

  always @* assume (!scan_en);
  always @($global_clock) if (!$initstate && rst_n && !mark_valid) assume (mark_fields == $past(mark_fields));
  always @* assume (!mark_valid || mark_ready_original);
`endif

  // PORTS
  always @* if (!$initstate) begin
    entry_ready_equal: assert (entry_ready_mutant == entry_ready_original);
    mark_ready_equal: assert (mark_ready_mutant == mark_ready_original);
    mark_done_equal: assert (mark_done_mutant == mark_done_original);
    mark_done_row_equal: assert (mark_done_row_mutant == mark_done_row_original);
    count_valid_equal: assert (count_valid_mutant == count_valid_original);
    count_tag_equal: assert (count_tag_mutant == count_tag_original);
    final_count_equal: assert (final_count_mutant == final_count_original);
    damaged_count_equal: assert (damaged_count_mutant == damaged_count_original);
    event_entry_ignored_equal: assert (event_entry_ignored_mutant == event_entry_ignored_original);
    map0_clk_equal:    assert (map0_clk_mutant == map0_clk_original);
    map0_enable_equal: assert (map0_enable_mutant == map0_enable_original);
    if (map0_enable_original) begin
      map0_write_equal:   assert (map0_write_mutant == map0_write_original);
      map0_address_equal: assert (map0_address_mutant == map0_address_original);
      if (map0_write_original) begin
        map0_mask_equal: assert (map0_write_mask_mutant == map0_write_mask_original);
        map0_data_equal: assert ((map0_write_data_mutant & map0_write_mask_original) == (map0_write_data_original & map0_write_mask_original));
      end
    end
    map1_clk_equal:    assert (map1_clk_mutant == map1_clk_original);
    map1_enable_equal: assert (map1_enable_mutant == map1_enable_original);
    if (map1_enable_original) begin
      map1_write_equal:   assert (map1_write_mutant == map1_write_original);
      map1_address_equal: assert (map1_address_mutant == map1_address_original);
      if (map1_write_original) begin
        map1_mask_equal: assert (map1_write_mask_mutant == map1_write_mask_original);
        map1_data_equal: assert ((map1_write_data_mutant & map1_write_mask_original) == (map1_write_data_original & map1_write_mask_original));
      end
    end
    map2_clk_equal:    assert (map2_clk_mutant == map2_clk_original);
    map2_enable_equal: assert (map2_enable_mutant == map2_enable_original);
    if (map2_enable_original) begin
      map2_write_equal:   assert (map2_write_mutant == map2_write_original);
      map2_address_equal: assert (map2_address_mutant == map2_address_original);
      if (map2_write_original) begin
        map2_mask_equal: assert (map2_write_mask_mutant == map2_write_mask_original);
        map2_data_equal: assert ((map2_write_data_mutant & map2_write_mask_original) == (map2_write_data_original & map2_write_mask_original));
      end
    end
    map3_clk_equal:    assert (map3_clk_mutant == map3_clk_original);
    map3_enable_equal: assert (map3_enable_mutant == map3_enable_original);
    if (map3_enable_original) begin
      map3_write_equal:   assert (map3_write_mutant == map3_write_original);
      map3_address_equal: assert (map3_address_mutant == map3_address_original);
      if (map3_write_original) begin
        map3_mask_equal: assert (map3_write_mask_mutant == map3_write_mask_original);
        map3_data_equal: assert ((map3_write_data_mutant & map3_write_mask_original) == (map3_write_data_original & map3_write_mask_original));
      end
    end
  end

endmodule
