// Register stage on the self-test bus between the controller and one macro.
module bist_repeater #(
  parameter int ADDRESS_WIDTH = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // FROM THE CONTROLLER
  input  logic                     active,     // a test has been started
  input  logic                     enable_in,
  input  logic                     access_in,
  input  logic                     write_in,
  input  logic [ADDRESS_WIDTH-1:0] address_in,
  input  logic [3:0]               pattern_in,
  input  logic                     invert_in,
  output logic                     fail_out,

  // TO THE COLLAR
  output logic                     enable,
  output logic                     access,     // qualified by enable
  output logic                     write,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic [3:0]               pattern,
  output logic                     invert,
  input  logic                     fail_in
);

  // GATE
  // The enable falls while the gate is still open on its own value.
  logic repeater_clock;

  clock_gate repeater_gate (
    .clk       (clk),
    .enable    (active || enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (repeater_clock)
  );

  // ENABLE
  always_ff @(posedge repeater_clock or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_in;
    end
  end

  // COMMAND AND RESULT

  always_ff @(posedge repeater_clock or negedge rst_n) begin
    if (!rst_n) begin
      access   <= 1'b0;
      write    <= 1'b0;
      address  <= '0;
      pattern  <= 4'd0;
      invert   <= 1'b0;
      fail_out <= 1'b0;
    end else begin
      access   <= access_in;
      write    <= write_in;
      address  <= address_in;
      pattern  <= pattern_in;
      invert   <= invert_in;
      fail_out <= fail_in;
    end
  end

endmodule
