// Two-entry pipeline buffer with registered handshake outputs.
module pipeline_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  // HANDSHAKE STATE
  // in_ready is a separate flop so that it stays low during reset like every other ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid  <= skid_valid || (in_valid && in_ready);
      skid_valid <= 1'b0;
      in_ready   <= 1'b1;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
      in_ready   <= 1'b0;
    end
  end

  // DATA GATES
  // Both gates also open during reset, as every gate of the block does.
  logic out_load;
  logic skid_load;
  logic out_clock;
  logic skid_clock;

  assign out_load  = (!out_valid || out_ready) && (skid_valid || (in_valid && in_ready));
  assign skid_load = out_valid && !out_ready && in_valid && in_ready;

  clock_gate out_gate (
    .clk       (clk),
    .enable    (out_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  clock_gate skid_gate (
    .clk       (clk),
    .enable    (skid_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  // DATA
  always_ff @(posedge out_clock) begin
    if (!out_valid || out_ready) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (in_valid && in_ready) begin
        out_data <= in_data;
      end
    end
  end

  always_ff @(posedge skid_clock) begin
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

endmodule
