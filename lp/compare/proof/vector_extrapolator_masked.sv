// Proof shell of vector_extrapolator, with each bank's address shown only while that bank is read.
module vector_extrapolator_masked (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [6:0] head_pic_width,
  input  logic [5:0] head_pic_height,
  input  logic sched_valid,
  output logic sched_ready,
  input  logic [3:0] sched_tag,
  input  logic [6:0] sched_col,
  input  logic [5:0] sched_row,
  input  logic sched_first,
  output logic [7:0] bank_read,
  output logic [71:0] bank_address,
  input  logic [511:0] bank_data,
  output logic wb_valid,
  input  logic wb_ready,
  output logic [3:0] wb_tag,
  output logic [6:0] wb_col,
  output logic [5:0] wb_row,
  output logic [13:0] wb_mvx,
  output logic [11:0] wb_mvy,
  output logic fetch_valid,
  input  logic fetch_ready,
  output logic [3:0] fetch_tag,
  output logic [6:0] fetch_col,
  output logic [5:0] fetch_row,
  output logic [12:0] fetch_qx,
  output logic [11:0] fetch_qy,
  output logic fetch_grey,
  output logic [7:0] vector_latency_max
);

  // BANK ADDRESS
  // The store takes bank b's address only while bank_read[b] is high, so the
  // address is forced to zero otherwise, as the SRAM proof copies do for the
  // macro pins.
  logic [71:0] unit_address;

  vector_extrapolator unit (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .head_pic_width (head_pic_width),
    .head_pic_height (head_pic_height),
    .sched_valid (sched_valid),
    .sched_ready (sched_ready),
    .sched_tag (sched_tag),
    .sched_col (sched_col),
    .sched_row (sched_row),
    .sched_first (sched_first),
    .bank_read (bank_read),
    .bank_address (unit_address),
    .bank_data (bank_data),
    .wb_valid (wb_valid),
    .wb_ready (wb_ready),
    .wb_tag (wb_tag),
    .wb_col (wb_col),
    .wb_row (wb_row),
    .wb_mvx (wb_mvx),
    .wb_mvy (wb_mvy),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_tag (fetch_tag),
    .fetch_col (fetch_col),
    .fetch_row (fetch_row),
    .fetch_qx (fetch_qx),
    .fetch_qy (fetch_qy),
    .fetch_grey (fetch_grey),
    .vector_latency_max (vector_latency_max)
  );

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_address[9 * b +: 9] = unit_address[9 * b +: 9] & {9{bank_read[b]}};
    end
  end

endmodule
