// Functional ECO's motion-field store against its copy with mutant 19, in functional mode, with each macro's output register modelled.
module feco_store_read_proof (
  input          clk,
  input          rst_n,
  input          test_mode,
  input  [6:0]   head_pic_width,
  input  [11:0]  head_pic_size,
  input          head_valid,
  input  [3:0]   head_tag,
  input  [11:0]  head_decoded,
  input          mf_valid,
  input  [47:0]  mf_data,
  input  [7:0]   bank_read,
  input  [71:0]  bank_address,
  input          wb_valid,
  input  [3:0]   wb_tag,
  input  [6:0]   wb_col,
  input  [5:0]   wb_row,
  input  [13:0]  wb_mvx,
  input  [11:0]  wb_mvy,
  input          entry_ready,
  input  [63:0]  read_value_0,
  input  [63:0]  read_value_1,
  input  [63:0]  read_value_2,
  input  [63:0]  read_value_3,
  input  [63:0]  read_value_4,
  input  [63:0]  read_value_5,
  input  [63:0]  read_value_6,
  input  [63:0]  read_value_7,
  input  [63:0]  write_value_original_0,
  input  [63:0]  write_value_original_1,
  input  [63:0]  write_value_original_2,
  input  [63:0]  write_value_original_3,
  input  [63:0]  write_value_original_4,
  input  [63:0]  write_value_original_5,
  input  [63:0]  write_value_original_6,
  input  [63:0]  write_value_original_7,
  input  [63:0]  write_value_mutant_0,
  input  [63:0]  write_value_mutant_1,
  input  [63:0]  write_value_mutant_2,
  input  [63:0]  write_value_mutant_3,
  input  [63:0]  write_value_mutant_4,
  input  [63:0]  write_value_mutant_5,
  input  [63:0]  write_value_mutant_6,
  input  [63:0]  write_value_mutant_7
);

  // ORIGINAL AND MUTANT
  // Each macro's pins are ports of the unit here, and its output register is
  // modelled below.
  wire          mf_ready_original;
  wire [511:0]  bank_data_original;
  wire          wb_ready_original;
  wire          entry_valid_original;
  wire [3:0]    entry_tag_original;
  wire [6:0]    entry_col_original;
  wire [5:0]    entry_row_original;
  wire [13:0]   entry_mvx_original;
  wire [11:0]   entry_mvy_original;
  wire [3:0]    entry_dist_original;
  wire          entry_intra_original;
  wire          event_entry_discarded_original;
  wire          bank0_A_MEN_original;
  wire          bank0_A_WEN_original;
  wire          bank0_A_REN_original;
  wire [8:0]    bank0_A_ADDR_original;
  wire [63:0]   bank0_A_DIN_original;
  wire [63:0]   bank0_A_BM_original;
  reg  [63:0]   bank0_A_DOUT_original;
  wire          bank1_A_MEN_original;
  wire          bank1_A_WEN_original;
  wire          bank1_A_REN_original;
  wire [8:0]    bank1_A_ADDR_original;
  wire [63:0]   bank1_A_DIN_original;
  wire [63:0]   bank1_A_BM_original;
  reg  [63:0]   bank1_A_DOUT_original;
  wire          bank2_A_MEN_original;
  wire          bank2_A_WEN_original;
  wire          bank2_A_REN_original;
  wire [8:0]    bank2_A_ADDR_original;
  wire [63:0]   bank2_A_DIN_original;
  wire [63:0]   bank2_A_BM_original;
  reg  [63:0]   bank2_A_DOUT_original;
  wire          bank3_A_MEN_original;
  wire          bank3_A_WEN_original;
  wire          bank3_A_REN_original;
  wire [8:0]    bank3_A_ADDR_original;
  wire [63:0]   bank3_A_DIN_original;
  wire [63:0]   bank3_A_BM_original;
  reg  [63:0]   bank3_A_DOUT_original;
  wire          bank4_A_MEN_original;
  wire          bank4_A_WEN_original;
  wire          bank4_A_REN_original;
  wire [8:0]    bank4_A_ADDR_original;
  wire [63:0]   bank4_A_DIN_original;
  wire [63:0]   bank4_A_BM_original;
  reg  [63:0]   bank4_A_DOUT_original;
  wire          bank5_A_MEN_original;
  wire          bank5_A_WEN_original;
  wire          bank5_A_REN_original;
  wire [8:0]    bank5_A_ADDR_original;
  wire [63:0]   bank5_A_DIN_original;
  wire [63:0]   bank5_A_BM_original;
  reg  [63:0]   bank5_A_DOUT_original;
  wire          bank6_A_MEN_original;
  wire          bank6_A_WEN_original;
  wire          bank6_A_REN_original;
  wire [8:0]    bank6_A_ADDR_original;
  wire [63:0]   bank6_A_DIN_original;
  wire [63:0]   bank6_A_BM_original;
  reg  [63:0]   bank6_A_DOUT_original;
  wire          bank7_A_MEN_original;
  wire          bank7_A_WEN_original;
  wire          bank7_A_REN_original;
  wire [8:0]    bank7_A_ADDR_original;
  wire [63:0]   bank7_A_DIN_original;
  wire [63:0]   bank7_A_BM_original;
  reg  [63:0]   bank7_A_DOUT_original;

  wire          mf_ready_mutant;
  wire [511:0]  bank_data_mutant;
  wire          wb_ready_mutant;
  wire          entry_valid_mutant;
  wire [3:0]    entry_tag_mutant;
  wire [6:0]    entry_col_mutant;
  wire [5:0]    entry_row_mutant;
  wire [13:0]   entry_mvx_mutant;
  wire [11:0]   entry_mvy_mutant;
  wire [3:0]    entry_dist_mutant;
  wire          entry_intra_mutant;
  wire          event_entry_discarded_mutant;
  wire          bank0_A_MEN_mutant;
  wire          bank0_A_WEN_mutant;
  wire          bank0_A_REN_mutant;
  wire [8:0]    bank0_A_ADDR_mutant;
  wire [63:0]   bank0_A_DIN_mutant;
  wire [63:0]   bank0_A_BM_mutant;
  reg  [63:0]   bank0_A_DOUT_mutant;
  wire          bank1_A_MEN_mutant;
  wire          bank1_A_WEN_mutant;
  wire          bank1_A_REN_mutant;
  wire [8:0]    bank1_A_ADDR_mutant;
  wire [63:0]   bank1_A_DIN_mutant;
  wire [63:0]   bank1_A_BM_mutant;
  reg  [63:0]   bank1_A_DOUT_mutant;
  wire          bank2_A_MEN_mutant;
  wire          bank2_A_WEN_mutant;
  wire          bank2_A_REN_mutant;
  wire [8:0]    bank2_A_ADDR_mutant;
  wire [63:0]   bank2_A_DIN_mutant;
  wire [63:0]   bank2_A_BM_mutant;
  reg  [63:0]   bank2_A_DOUT_mutant;
  wire          bank3_A_MEN_mutant;
  wire          bank3_A_WEN_mutant;
  wire          bank3_A_REN_mutant;
  wire [8:0]    bank3_A_ADDR_mutant;
  wire [63:0]   bank3_A_DIN_mutant;
  wire [63:0]   bank3_A_BM_mutant;
  reg  [63:0]   bank3_A_DOUT_mutant;
  wire          bank4_A_MEN_mutant;
  wire          bank4_A_WEN_mutant;
  wire          bank4_A_REN_mutant;
  wire [8:0]    bank4_A_ADDR_mutant;
  wire [63:0]   bank4_A_DIN_mutant;
  wire [63:0]   bank4_A_BM_mutant;
  reg  [63:0]   bank4_A_DOUT_mutant;
  wire          bank5_A_MEN_mutant;
  wire          bank5_A_WEN_mutant;
  wire          bank5_A_REN_mutant;
  wire [8:0]    bank5_A_ADDR_mutant;
  wire [63:0]   bank5_A_DIN_mutant;
  wire [63:0]   bank5_A_BM_mutant;
  reg  [63:0]   bank5_A_DOUT_mutant;
  wire          bank6_A_MEN_mutant;
  wire          bank6_A_WEN_mutant;
  wire          bank6_A_REN_mutant;
  wire [8:0]    bank6_A_ADDR_mutant;
  wire [63:0]   bank6_A_DIN_mutant;
  wire [63:0]   bank6_A_BM_mutant;
  reg  [63:0]   bank6_A_DOUT_mutant;
  wire          bank7_A_MEN_mutant;
  wire          bank7_A_WEN_mutant;
  wire          bank7_A_REN_mutant;
  wire [8:0]    bank7_A_ADDR_mutant;
  wire [63:0]   bank7_A_DIN_mutant;
  wire [63:0]   bank7_A_BM_mutant;
  reg  [63:0]   bank7_A_DOUT_mutant;

  motion_field_store original (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .head_pic_width         (head_pic_width),
    .head_pic_size          (head_pic_size),
    .head_valid             (head_valid),
    .head_tag               (head_tag),
    .head_decoded           (head_decoded),
    .mf_valid               (mf_valid),
    .mf_data                (mf_data),
    .bank_read              (bank_read),
    .bank_address           (bank_address),
    .wb_valid               (wb_valid),
    .wb_tag                 (wb_tag),
    .wb_col                 (wb_col),
    .wb_row                 (wb_row),
    .wb_mvx                 (wb_mvx),
    .wb_mvy                 (wb_mvy),
    .entry_ready            (entry_ready),
    .mf_ready               (mf_ready_original),
    .bank_data              (bank_data_original),
    .wb_ready               (wb_ready_original),
    .entry_valid            (entry_valid_original),
    .entry_tag              (entry_tag_original),
    .entry_col              (entry_col_original),
    .entry_row              (entry_row_original),
    .entry_mvx              (entry_mvx_original),
    .entry_mvy              (entry_mvy_original),
    .entry_dist             (entry_dist_original),
    .entry_intra            (entry_intra_original),
    .event_entry_discarded  (event_entry_discarded_original),
    .bank0_A_MEN            (bank0_A_MEN_original),
    .bank0_A_WEN            (bank0_A_WEN_original),
    .bank0_A_REN            (bank0_A_REN_original),
    .bank0_A_ADDR           (bank0_A_ADDR_original),
    .bank0_A_DIN            (bank0_A_DIN_original),
    .bank0_A_BM             (bank0_A_BM_original),
    .bank0_A_DOUT           (bank0_A_DOUT_original),
    .bank1_A_MEN            (bank1_A_MEN_original),
    .bank1_A_WEN            (bank1_A_WEN_original),
    .bank1_A_REN            (bank1_A_REN_original),
    .bank1_A_ADDR           (bank1_A_ADDR_original),
    .bank1_A_DIN            (bank1_A_DIN_original),
    .bank1_A_BM             (bank1_A_BM_original),
    .bank1_A_DOUT           (bank1_A_DOUT_original),
    .bank2_A_MEN            (bank2_A_MEN_original),
    .bank2_A_WEN            (bank2_A_WEN_original),
    .bank2_A_REN            (bank2_A_REN_original),
    .bank2_A_ADDR           (bank2_A_ADDR_original),
    .bank2_A_DIN            (bank2_A_DIN_original),
    .bank2_A_BM             (bank2_A_BM_original),
    .bank2_A_DOUT           (bank2_A_DOUT_original),
    .bank3_A_MEN            (bank3_A_MEN_original),
    .bank3_A_WEN            (bank3_A_WEN_original),
    .bank3_A_REN            (bank3_A_REN_original),
    .bank3_A_ADDR           (bank3_A_ADDR_original),
    .bank3_A_DIN            (bank3_A_DIN_original),
    .bank3_A_BM             (bank3_A_BM_original),
    .bank3_A_DOUT           (bank3_A_DOUT_original),
    .bank4_A_MEN            (bank4_A_MEN_original),
    .bank4_A_WEN            (bank4_A_WEN_original),
    .bank4_A_REN            (bank4_A_REN_original),
    .bank4_A_ADDR           (bank4_A_ADDR_original),
    .bank4_A_DIN            (bank4_A_DIN_original),
    .bank4_A_BM             (bank4_A_BM_original),
    .bank4_A_DOUT           (bank4_A_DOUT_original),
    .bank5_A_MEN            (bank5_A_MEN_original),
    .bank5_A_WEN            (bank5_A_WEN_original),
    .bank5_A_REN            (bank5_A_REN_original),
    .bank5_A_ADDR           (bank5_A_ADDR_original),
    .bank5_A_DIN            (bank5_A_DIN_original),
    .bank5_A_BM             (bank5_A_BM_original),
    .bank5_A_DOUT           (bank5_A_DOUT_original),
    .bank6_A_MEN            (bank6_A_MEN_original),
    .bank6_A_WEN            (bank6_A_WEN_original),
    .bank6_A_REN            (bank6_A_REN_original),
    .bank6_A_ADDR           (bank6_A_ADDR_original),
    .bank6_A_DIN            (bank6_A_DIN_original),
    .bank6_A_BM             (bank6_A_BM_original),
    .bank6_A_DOUT           (bank6_A_DOUT_original),
    .bank7_A_MEN            (bank7_A_MEN_original),
    .bank7_A_WEN            (bank7_A_WEN_original),
    .bank7_A_REN            (bank7_A_REN_original),
    .bank7_A_ADDR           (bank7_A_ADDR_original),
    .bank7_A_DIN            (bank7_A_DIN_original),
    .bank7_A_BM             (bank7_A_BM_original),
    .bank7_A_DOUT           (bank7_A_DOUT_original)
  );

  motion_field_store_mutant mutant (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .head_pic_width         (head_pic_width),
    .head_pic_size          (head_pic_size),
    .head_valid             (head_valid),
    .head_tag               (head_tag),
    .head_decoded           (head_decoded),
    .mf_valid               (mf_valid),
    .mf_data                (mf_data),
    .bank_read              (bank_read),
    .bank_address           (bank_address),
    .wb_valid               (wb_valid),
    .wb_tag                 (wb_tag),
    .wb_col                 (wb_col),
    .wb_row                 (wb_row),
    .wb_mvx                 (wb_mvx),
    .wb_mvy                 (wb_mvy),
    .entry_ready            (entry_ready),
    .mf_ready               (mf_ready_mutant),
    .bank_data              (bank_data_mutant),
    .wb_ready               (wb_ready_mutant),
    .entry_valid            (entry_valid_mutant),
    .entry_tag              (entry_tag_mutant),
    .entry_col              (entry_col_mutant),
    .entry_row              (entry_row_mutant),
    .entry_mvx              (entry_mvx_mutant),
    .entry_mvy              (entry_mvy_mutant),
    .entry_dist             (entry_dist_mutant),
    .entry_intra            (entry_intra_mutant),
    .event_entry_discarded  (event_entry_discarded_mutant),
    .bank0_A_MEN            (bank0_A_MEN_mutant),
    .bank0_A_WEN            (bank0_A_WEN_mutant),
    .bank0_A_REN            (bank0_A_REN_mutant),
    .bank0_A_ADDR           (bank0_A_ADDR_mutant),
    .bank0_A_DIN            (bank0_A_DIN_mutant),
    .bank0_A_BM             (bank0_A_BM_mutant),
    .bank0_A_DOUT           (bank0_A_DOUT_mutant),
    .bank1_A_MEN            (bank1_A_MEN_mutant),
    .bank1_A_WEN            (bank1_A_WEN_mutant),
    .bank1_A_REN            (bank1_A_REN_mutant),
    .bank1_A_ADDR           (bank1_A_ADDR_mutant),
    .bank1_A_DIN            (bank1_A_DIN_mutant),
    .bank1_A_BM             (bank1_A_BM_mutant),
    .bank1_A_DOUT           (bank1_A_DOUT_mutant),
    .bank2_A_MEN            (bank2_A_MEN_mutant),
    .bank2_A_WEN            (bank2_A_WEN_mutant),
    .bank2_A_REN            (bank2_A_REN_mutant),
    .bank2_A_ADDR           (bank2_A_ADDR_mutant),
    .bank2_A_DIN            (bank2_A_DIN_mutant),
    .bank2_A_BM             (bank2_A_BM_mutant),
    .bank2_A_DOUT           (bank2_A_DOUT_mutant),
    .bank3_A_MEN            (bank3_A_MEN_mutant),
    .bank3_A_WEN            (bank3_A_WEN_mutant),
    .bank3_A_REN            (bank3_A_REN_mutant),
    .bank3_A_ADDR           (bank3_A_ADDR_mutant),
    .bank3_A_DIN            (bank3_A_DIN_mutant),
    .bank3_A_BM             (bank3_A_BM_mutant),
    .bank3_A_DOUT           (bank3_A_DOUT_mutant),
    .bank4_A_MEN            (bank4_A_MEN_mutant),
    .bank4_A_WEN            (bank4_A_WEN_mutant),
    .bank4_A_REN            (bank4_A_REN_mutant),
    .bank4_A_ADDR           (bank4_A_ADDR_mutant),
    .bank4_A_DIN            (bank4_A_DIN_mutant),
    .bank4_A_BM             (bank4_A_BM_mutant),
    .bank4_A_DOUT           (bank4_A_DOUT_mutant),
    .bank5_A_MEN            (bank5_A_MEN_mutant),
    .bank5_A_WEN            (bank5_A_WEN_mutant),
    .bank5_A_REN            (bank5_A_REN_mutant),
    .bank5_A_ADDR           (bank5_A_ADDR_mutant),
    .bank5_A_DIN            (bank5_A_DIN_mutant),
    .bank5_A_BM             (bank5_A_BM_mutant),
    .bank5_A_DOUT           (bank5_A_DOUT_mutant),
    .bank6_A_MEN            (bank6_A_MEN_mutant),
    .bank6_A_WEN            (bank6_A_WEN_mutant),
    .bank6_A_REN            (bank6_A_REN_mutant),
    .bank6_A_ADDR           (bank6_A_ADDR_mutant),
    .bank6_A_DIN            (bank6_A_DIN_mutant),
    .bank6_A_BM             (bank6_A_BM_mutant),
    .bank6_A_DOUT           (bank6_A_DOUT_mutant),
    .bank7_A_MEN            (bank7_A_MEN_mutant),
    .bank7_A_WEN            (bank7_A_WEN_mutant),
    .bank7_A_REN            (bank7_A_REN_mutant),
    .bank7_A_ADDR           (bank7_A_ADDR_mutant),
    .bank7_A_DIN            (bank7_A_DIN_mutant),
    .bank7_A_BM             (bank7_A_BM_mutant),
    .bank7_A_DOUT           (bank7_A_DOUT_mutant)
  );

  // MACRO OUTPUT REGISTERS
  // A read loads the output register with the word at its address. Both copies
  // write the same words to the same addresses while their pins agree, so a read
  // in both gives one shared free word. A read together with a write, which only
  // the mutant makes, loads a free word of its copy.
  always @(posedge clk) begin
    if (bank0_A_MEN_original && bank0_A_REN_original) bank0_A_DOUT_original <= bank0_A_WEN_original ? write_value_original_0 : read_value_0;
    if (bank1_A_MEN_original && bank1_A_REN_original) bank1_A_DOUT_original <= bank1_A_WEN_original ? write_value_original_1 : read_value_1;
    if (bank2_A_MEN_original && bank2_A_REN_original) bank2_A_DOUT_original <= bank2_A_WEN_original ? write_value_original_2 : read_value_2;
    if (bank3_A_MEN_original && bank3_A_REN_original) bank3_A_DOUT_original <= bank3_A_WEN_original ? write_value_original_3 : read_value_3;
    if (bank4_A_MEN_original && bank4_A_REN_original) bank4_A_DOUT_original <= bank4_A_WEN_original ? write_value_original_4 : read_value_4;
    if (bank5_A_MEN_original && bank5_A_REN_original) bank5_A_DOUT_original <= bank5_A_WEN_original ? write_value_original_5 : read_value_5;
    if (bank6_A_MEN_original && bank6_A_REN_original) bank6_A_DOUT_original <= bank6_A_WEN_original ? write_value_original_6 : read_value_6;
    if (bank7_A_MEN_original && bank7_A_REN_original) bank7_A_DOUT_original <= bank7_A_WEN_original ? write_value_original_7 : read_value_7;
  end

  always @(posedge clk) begin
    if (bank0_A_MEN_mutant && bank0_A_REN_mutant) bank0_A_DOUT_mutant <= bank0_A_WEN_mutant ? write_value_mutant_0 : read_value_0;
    if (bank1_A_MEN_mutant && bank1_A_REN_mutant) bank1_A_DOUT_mutant <= bank1_A_WEN_mutant ? write_value_mutant_1 : read_value_1;
    if (bank2_A_MEN_mutant && bank2_A_REN_mutant) bank2_A_DOUT_mutant <= bank2_A_WEN_mutant ? write_value_mutant_2 : read_value_2;
    if (bank3_A_MEN_mutant && bank3_A_REN_mutant) bank3_A_DOUT_mutant <= bank3_A_WEN_mutant ? write_value_mutant_3 : read_value_3;
    if (bank4_A_MEN_mutant && bank4_A_REN_mutant) bank4_A_DOUT_mutant <= bank4_A_WEN_mutant ? write_value_mutant_4 : read_value_4;
    if (bank5_A_MEN_mutant && bank5_A_REN_mutant) bank5_A_DOUT_mutant <= bank5_A_WEN_mutant ? write_value_mutant_5 : read_value_5;
    if (bank6_A_MEN_mutant && bank6_A_REN_mutant) bank6_A_DOUT_mutant <= bank6_A_WEN_mutant ? write_value_mutant_6 : read_value_6;
    if (bank7_A_MEN_mutant && bank7_A_REN_mutant) bank7_A_DOUT_mutant <= bank7_A_WEN_mutant ? write_value_mutant_7 : read_value_7;
  end

  // FUNCTIONAL MODE
  // Every step is one clk cycle, and test_mode is held low.
  always @* assume (!test_mode);
  always @* if ($initstate) assume (!rst_n);

  // PORTS AND MACRO PINS
  // Bank 3's read enable may differ only on a write, which is the mutant.
  always @* if (!$initstate) begin
    mf_ready_equal: assert (mf_ready_mutant == mf_ready_original);
    bank_data_equal: assert (bank_data_mutant == bank_data_original);
    wb_ready_equal: assert (wb_ready_mutant == wb_ready_original);
    entry_valid_equal: assert (entry_valid_mutant == entry_valid_original);
    entry_tag_equal: assert (entry_tag_mutant == entry_tag_original);
    entry_col_equal: assert (entry_col_mutant == entry_col_original);
    entry_row_equal: assert (entry_row_mutant == entry_row_original);
    entry_mvx_equal: assert (entry_mvx_mutant == entry_mvx_original);
    entry_mvy_equal: assert (entry_mvy_mutant == entry_mvy_original);
    entry_dist_equal: assert (entry_dist_mutant == entry_dist_original);
    entry_intra_equal: assert (entry_intra_mutant == entry_intra_original);
    event_entry_discarded_equal: assert (event_entry_discarded_mutant == event_entry_discarded_original);
    bank0_enable_equal: assert (bank0_A_MEN_mutant == bank0_A_MEN_original);
    if (bank0_A_MEN_original) begin
      bank0_write_equal: assert (bank0_A_WEN_mutant == bank0_A_WEN_original);
      bank0_read_equal: assert (bank0_A_REN_mutant == bank0_A_REN_original);
      bank0_address_equal: assert (bank0_A_ADDR_mutant == bank0_A_ADDR_original);
      if (bank0_A_WEN_original) begin
        bank0_mask_equal: assert (bank0_A_BM_mutant == bank0_A_BM_original);
        bank0_data_equal: assert ((bank0_A_DIN_mutant & bank0_A_BM_original) == (bank0_A_DIN_original & bank0_A_BM_original));
      end
    end
    bank1_enable_equal: assert (bank1_A_MEN_mutant == bank1_A_MEN_original);
    if (bank1_A_MEN_original) begin
      bank1_write_equal: assert (bank1_A_WEN_mutant == bank1_A_WEN_original);
      bank1_read_equal: assert (bank1_A_REN_mutant == bank1_A_REN_original);
      bank1_address_equal: assert (bank1_A_ADDR_mutant == bank1_A_ADDR_original);
      if (bank1_A_WEN_original) begin
        bank1_mask_equal: assert (bank1_A_BM_mutant == bank1_A_BM_original);
        bank1_data_equal: assert ((bank1_A_DIN_mutant & bank1_A_BM_original) == (bank1_A_DIN_original & bank1_A_BM_original));
      end
    end
    bank2_enable_equal: assert (bank2_A_MEN_mutant == bank2_A_MEN_original);
    if (bank2_A_MEN_original) begin
      bank2_write_equal: assert (bank2_A_WEN_mutant == bank2_A_WEN_original);
      bank2_read_equal: assert (bank2_A_REN_mutant == bank2_A_REN_original);
      bank2_address_equal: assert (bank2_A_ADDR_mutant == bank2_A_ADDR_original);
      if (bank2_A_WEN_original) begin
        bank2_mask_equal: assert (bank2_A_BM_mutant == bank2_A_BM_original);
        bank2_data_equal: assert ((bank2_A_DIN_mutant & bank2_A_BM_original) == (bank2_A_DIN_original & bank2_A_BM_original));
      end
    end
    bank3_enable_equal: assert (bank3_A_MEN_mutant == bank3_A_MEN_original);
    if (bank3_A_MEN_original) begin
      bank3_write_equal: assert (bank3_A_WEN_mutant == bank3_A_WEN_original);
      bank3_read_equal: assert (bank3_A_REN_mutant == bank3_A_REN_original || bank3_A_WEN_original);
      bank3_address_equal: assert (bank3_A_ADDR_mutant == bank3_A_ADDR_original);
      if (bank3_A_WEN_original) begin
        bank3_mask_equal: assert (bank3_A_BM_mutant == bank3_A_BM_original);
        bank3_data_equal: assert ((bank3_A_DIN_mutant & bank3_A_BM_original) == (bank3_A_DIN_original & bank3_A_BM_original));
      end
    end
    bank4_enable_equal: assert (bank4_A_MEN_mutant == bank4_A_MEN_original);
    if (bank4_A_MEN_original) begin
      bank4_write_equal: assert (bank4_A_WEN_mutant == bank4_A_WEN_original);
      bank4_read_equal: assert (bank4_A_REN_mutant == bank4_A_REN_original);
      bank4_address_equal: assert (bank4_A_ADDR_mutant == bank4_A_ADDR_original);
      if (bank4_A_WEN_original) begin
        bank4_mask_equal: assert (bank4_A_BM_mutant == bank4_A_BM_original);
        bank4_data_equal: assert ((bank4_A_DIN_mutant & bank4_A_BM_original) == (bank4_A_DIN_original & bank4_A_BM_original));
      end
    end
    bank5_enable_equal: assert (bank5_A_MEN_mutant == bank5_A_MEN_original);
    if (bank5_A_MEN_original) begin
      bank5_write_equal: assert (bank5_A_WEN_mutant == bank5_A_WEN_original);
      bank5_read_equal: assert (bank5_A_REN_mutant == bank5_A_REN_original);
      bank5_address_equal: assert (bank5_A_ADDR_mutant == bank5_A_ADDR_original);
      if (bank5_A_WEN_original) begin
        bank5_mask_equal: assert (bank5_A_BM_mutant == bank5_A_BM_original);
        bank5_data_equal: assert ((bank5_A_DIN_mutant & bank5_A_BM_original) == (bank5_A_DIN_original & bank5_A_BM_original));
      end
    end
    bank6_enable_equal: assert (bank6_A_MEN_mutant == bank6_A_MEN_original);
    if (bank6_A_MEN_original) begin
      bank6_write_equal: assert (bank6_A_WEN_mutant == bank6_A_WEN_original);
      bank6_read_equal: assert (bank6_A_REN_mutant == bank6_A_REN_original);
      bank6_address_equal: assert (bank6_A_ADDR_mutant == bank6_A_ADDR_original);
      if (bank6_A_WEN_original) begin
        bank6_mask_equal: assert (bank6_A_BM_mutant == bank6_A_BM_original);
        bank6_data_equal: assert ((bank6_A_DIN_mutant & bank6_A_BM_original) == (bank6_A_DIN_original & bank6_A_BM_original));
      end
    end
    bank7_enable_equal: assert (bank7_A_MEN_mutant == bank7_A_MEN_original);
    if (bank7_A_MEN_original) begin
      bank7_write_equal: assert (bank7_A_WEN_mutant == bank7_A_WEN_original);
      bank7_read_equal: assert (bank7_A_REN_mutant == bank7_A_REN_original);
      bank7_address_equal: assert (bank7_A_ADDR_mutant == bank7_A_ADDR_original);
      if (bank7_A_WEN_original) begin
        bank7_mask_equal: assert (bank7_A_BM_mutant == bank7_A_BM_original);
        bank7_data_equal: assert ((bank7_A_DIN_mutant & bank7_A_BM_original) == (bank7_A_DIN_original & bank7_A_BM_original));
      end
    end
  end

endmodule
