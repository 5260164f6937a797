// Fails a run where a self-test collar's registers change at an edge at which its clock gate must be shut.
module collar_gate_monitor #(
  parameter int WIDTH         = 64,
  parameter int ADDRESS_WIDTH = 9
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     scan_en,
  input logic                     enable,
  input logic                     macro_enable,
  input logic                     macro_memory_enable,
  input logic                     macro_write_enable,
  input logic                     macro_read_enable,
  input logic [ADDRESS_WIDTH-1:0] macro_address,
  input logic [WIDTH-1:0]         macro_write_data,
  input logic [WIDTH-1:0]         macro_write_mask,
  input logic                     fail
);

  // The gate opens with the repeater's enable, the collar's own, the reset or
  // scan_en. At any other edge every register must hold. The data and mask
  // pins stand for the pattern registers behind them.
  localparam int STATE_WIDTH = 5 + ADDRESS_WIDTH + 2 * WIDTH;

  logic [STATE_WIDTH-1:0] state;
  logic [STATE_WIDTH-1:0] state_before;
  bit                     shut_before = 1'b0;
  int                     shut_edges = 0;
  int                     changes = 0;

  assign state = {macro_enable, macro_memory_enable, macro_write_enable, macro_read_enable, fail,
                  macro_address, macro_write_data, macro_write_mask};

  always @(posedge clk) begin
    if (shut_before && rst_n === 1'b1) begin
      shut_edges++;
      if (state !== state_before) begin
        changes++;
        if (changes == 1) $error("collar gate monitor: registers of %m changed at %0t while the gate was shut", $realtime);
      end
    end
    shut_before  = rst_n === 1'b1 && scan_en === 1'b0 && enable === 1'b0 && macro_enable === 1'b0;
    state_before = state;
  end

  final $display("- collar gate monitor: %m: %0d edges with the gate shut, %0d changes", shut_edges, changes);

endmodule

bind bist_collar collar_gate_monitor #(.WIDTH(WIDTH), .ADDRESS_WIDTH(ADDRESS_WIDTH)) gate_monitor (.*);
