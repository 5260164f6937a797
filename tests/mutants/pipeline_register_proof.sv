// Outside reset, the two-entry buffer changes its output word only in a cycle that offers a word.
module pipeline_register_proof (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [16:0] in_data,
  input         out_ready
);

  wire        in_ready;
  wire        out_valid;
  wire [16:0] out_data;

  pipeline_register buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  always @* if ($initstate) assume (!rst_n);

  always @($global_clock) if (!$initstate && rst_n && !out_valid) word_held: assert (out_data == $past(out_data));

endmodule
