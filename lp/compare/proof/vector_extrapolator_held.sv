// Proof shell of vector_extrapolator, with each held output shown only while it is read.
module vector_extrapolator_held (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [6:0]   head_pic_width,
  input  logic [5:0]   head_pic_height,
  input  logic         sched_valid,
  output logic         sched_ready,
  input  logic [3:0]   sched_tag,
  input  logic [6:0]   sched_col,
  input  logic [5:0]   sched_row,
  input  logic         sched_first,
  output logic [7:0]   bank_read,
  output logic [71:0]  bank_address,
  input  logic [511:0] bank_data,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [3:0]   wb_tag,
  output logic [6:0]   wb_col,
  output logic [5:0]   wb_row,
  output logic [13:0]  wb_mvx,
  output logic [11:0]  wb_mvy,
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [3:0]   fetch_tag,
  output logic [6:0]   fetch_col,
  output logic [5:0]   fetch_row,
  output logic [12:0]  fetch_qx,
  output logic [11:0]  fetch_qy,
  output logic         fetch_grey,
  output logic [7:0]   vector_latency_max
);

  // UNIT
  logic [71:0] unit_address;
  logic [42:0] unit_wb;
  logic [42:0] unit_fetch;

  vector_extrapolator unit (
    .clk                (clk),
    .rst_n              (rst_n),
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
    .bank_address       (unit_address),
    .bank_data          (bank_data),
    .wb_valid           (wb_valid),
    .wb_ready           (wb_ready),
    .wb_tag             (unit_wb[42:39]),
    .wb_col             (unit_wb[38:32]),
    .wb_row             (unit_wb[31:26]),
    .wb_mvx             (unit_wb[25:12]),
    .wb_mvy             (unit_wb[11:0]),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_tag          (unit_fetch[42:39]),
    .fetch_col          (unit_fetch[38:32]),
    .fetch_row          (unit_fetch[31:26]),
    .fetch_qx           (unit_fetch[25:13]),
    .fetch_qy           (unit_fetch[12:1]),
    .fetch_grey         (unit_fetch[0]),
    .vector_latency_max (vector_latency_max)
  );

  // QUALIFIED OUTPUTS
  // The store latches bank b's address only on an edge with bank_read[b]
  // high, takes a write-back only with wb_valid and wb_ready, and the fetch
  // unit takes a request only with fetch_valid and fetch_ready. Each field is
  // forced to zero outside those cycles' qualifier.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_address[9 * b +: 9] = unit_address[9 * b +: 9] & {9{bank_read[b]}};
    end
  end

  assign {wb_tag, wb_col, wb_row, wb_mvx, wb_mvy} = unit_wb & {43{wb_valid}};
  assign {fetch_tag, fetch_col, fetch_row, fetch_qx, fetch_qy, fetch_grey} = unit_fetch & {43{fetch_valid}};

endmodule
