// One bilinear output sample from a 2 x 2 neighbourhood with eighth-sample weights.

module bilinear_lane (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       first_enable,   // load the horizontal sums
    input  logic       second_enable,  // load the output sample
    input  logic [2:0] weight_x,       // with first_enable
    input  logic [2:0] weight_y,       // with second_enable
    input  logic [7:0] top_left,
    input  logic [7:0] top_right,
    input  logic [7:0] bottom_left,
    input  logic [7:0] bottom_right,
    output logic [7:0] sample
);

    // CLOCK GATES
    logic first_clock;
    logic second_clock;

    clock_gate first_gate (
        .clk       (clk),
        .enable    (first_enable),
        .scan_en   (scan_en),
        .gated_clk (first_clock)
    );

    clock_gate second_gate (
        .clk       (clk),
        .enable    (second_enable),
        .scan_en   (scan_en),
        .gated_clk (second_clock)
    );

    // HORIZONTAL STAGE
    logic [3:0]  left_weight;
    logic [10:0] top_sum;
    logic [10:0] bottom_sum;
    logic [10:0] top_horizontal;
    logic [10:0] bottom_horizontal;

    assign left_weight = 4'd8 - {1'b0, weight_x};
    assign top_sum = left_weight * top_left + weight_x * top_right;
    assign bottom_sum = left_weight * bottom_left + weight_x * bottom_right;

    always_ff @(posedge first_clock) begin
        top_horizontal <= top_sum;
        bottom_horizontal <= bottom_sum;
    end

    // VERTICAL STAGE
    logic [3:0]  upper_weight;
    logic [13:0] vertical_sum;

    assign upper_weight = 4'd8 - {1'b0, weight_y};
    assign vertical_sum = upper_weight * top_horizontal + weight_y * bottom_horizontal + 14'd32;

    always_ff @(posedge second_clock or negedge rst_n) begin
        if (!rst_n) begin
            sample <= '0;
        end else begin
            sample <= vertical_sum[13:6];
        end
    end

endmodule
