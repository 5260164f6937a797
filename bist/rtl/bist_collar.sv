// Self-test stage beside one memory macro: pin registers and read comparison.
module bist_collar #(
  parameter int WIDTH         = 64,
  parameter int ADDRESS_WIDTH = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // FROM THE REPEATER
  input  logic                     enable,
  input  logic                     access,     // qualified by enable
  input  logic                     write,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic [3:0]               pattern,    // data even, data odd, mask even, mask odd
  input  logic                     invert,

  // MACRO PINS
  output logic                     macro_enable,
  output logic                     macro_memory_enable,
  output logic                     macro_write_enable,
  output logic                     macro_read_enable,
  output logic [ADDRESS_WIDTH-1:0] macro_address,
  output logic [WIDTH-1:0]         macro_write_data,
  output logic [WIDTH-1:0]         macro_write_mask,

  // COMPARISON
  input  logic [WIDTH-1:0]         read_word,  // the read-data register at the macro's pins
  output logic                     fail
);

  // ENABLES
  // The reset clears them at once, so a reset during a test takes the macro
  // back to its functional pins from the reset's assertion. They change only
  // while the repeater's enable or their own is high, so they stand behind
  // the collar's gate with the rest.
  logic collar_clock;

  clock_gate collar_gate (
    .clk       (clk),
    .enable    (enable || macro_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (collar_clock)
  );

  always_ff @(posedge collar_clock or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable        <= 1'b0;
      macro_memory_enable <= 1'b0;
      macro_write_enable  <= 1'b0;
      macro_read_enable   <= 1'b0;
    end else begin
      macro_enable        <= enable;
      macro_memory_enable <= enable & access;
      macro_write_enable  <= enable & access & write;
      macro_read_enable   <= enable & access & ~write;
    end
  end

  // ADDRESS AND PATTERN
  // The controller holds A_BIST_EN for three cycles after the last access,
  // so the gate stays open until the last read has been compared.
  logic [1:0] data_bits;                       // odd, even
  logic [1:0] mask_bits;                       // odd, even
  logic [1:0] expected [2];                    // data bits of the access one and two cycles back

  always_ff @(posedge collar_clock or negedge rst_n) begin
    if (!rst_n) begin
      macro_address <= '0;
      data_bits     <= 2'b00;
      mask_bits     <= 2'b00;
      expected[0]   <= 2'b00;
      expected[1]   <= 2'b00;
    end else begin
      macro_address <= address;
      data_bits     <= pattern[1:0];
      mask_bits     <= pattern[3:2];
      expected[0]   <= data_bits;
      expected[1]   <= expected[0];
    end
  end

  // The layout buffers the two data and two mask bits out to the pins.
  assign macro_write_data = {(WIDTH / 2){data_bits}};
  assign macro_write_mask = {(WIDTH / 2){mask_bits}};

  // COMPARISON
  // A read's data bits carry its expected word. The word reaches the
  // read-data register one cycle after the access and is compared in the
  // next, so the expected bits are delayed by two. The controller picks the
  // fail bits of its reads out of this stream.
  logic [WIDTH-1:0] expected_word;
  logic             mismatch;

  assign expected_word = {(WIDTH / 2){expected[1]}} ^ {WIDTH{invert}};
  assign mismatch      = |(read_word ^ expected_word);

  always_ff @(posedge collar_clock or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= mismatch;
    end
  end

endmodule
