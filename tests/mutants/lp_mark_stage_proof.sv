// Mark stage against its copy with mutant 112, under the rule that the datapath never waits for the map.
module lp_mark_stage_proof (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         in_valid,
  input  [16:0] in_data,
  input         out_ready
);

  // ORIGINAL AND MUTANT
  wire        in_ready_original,  in_ready_mutant;
  wire        out_valid_original, out_valid_mutant;
  wire [16:0] out_data_original,  out_data_mutant;

  pipeline_register original (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready_original),
    .in_data   (in_data),
    .out_valid (out_valid_original),
    .out_ready (out_ready),
    .out_data  (out_data_original)
  );

  pipeline_register_mutant mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready_mutant),
    .in_data   (in_data),
    .out_valid (out_valid_mutant),
    .out_ready (out_ready),
    .out_data  (out_data_mutant)
  );

  // RESET
  reg reset_before = 1'b1;

  always @(posedge clk) reset_before <= !rst_n;

  always @* if ($initstate) assume (!rst_n);

  // MAP
  // Outside reset the map is ready whenever a mark is offered.
  always @* if (rst_n && out_valid_original) assume (out_ready);

  // PORTS
  // The word is compared while it is offered. in_ready stays high from the
  // first cycle after reset, so the write unit's marks never wait either.
  always @* if (rst_n) begin
    in_ready_equal:  assert (in_ready_mutant == in_ready_original);
    out_valid_equal: assert (out_valid_mutant == out_valid_original);
    if (out_valid_original) out_data_equal: assert (out_data_mutant == out_data_original);
    if (!reset_before) in_ready_high: assert (in_ready_original);
  end

endmodule
