// Write unit's response port against its copy with mutant 22, where no response arrives while the port holds one that waits.
module lp_response_port_proof (
  input       clk,
  input       rst_n,
  input       scan_en,
  input       in_valid,
  input [1:0] in_data,
  input       out_ready
);

  // ORIGINAL AND MUTANT
  wire       in_ready_original,  in_ready_mutant;
  wire       out_valid_original, out_valid_mutant;
  wire [1:0] out_data_original,  out_data_mutant;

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

  always @* if ($initstate) assume (!rst_n);

  // WRITE UNIT
  // A response is taken at once except the 24th of a macroblock, and no
  // response arrives while that one waits.
  always @* if (rst_n && out_valid_original && !out_ready) assume (!(in_valid && in_ready_original));

  // PORTS
  // The response word is read only with out_valid.
  always @* if (rst_n) begin
    in_ready_equal:  assert (in_ready_mutant == in_ready_original);
    out_valid_equal: assert (out_valid_mutant == out_valid_original);
    if (out_valid_original) out_data_equal: assert (out_data_mutant == out_data_original);
  end

endmodule
