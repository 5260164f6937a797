// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic synchronized;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta         <= 1'b0;
      synchronized <= 1'b0;
    end else begin
      meta         <= 1'b1;
      synchronized <= meta;
    end
  end

  // Scan testing drives the reset straight from the pin.
  assign rst_out_n = test_mode ? rst_in_n : synchronized;

endmodule
