// Median of nine signed values through a three-stage compare-exchange network.

module median_of_nine #(
    parameter int WIDTH = 14
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic [3:1]           stage_load, // stage k takes its inputs at the next edge
    input  logic [9*WIDTH-1:0]   values,     // value k at bits WIDTH k + WIDTH - 1 to WIDTH k
    output logic [WIDTH-1:0]     median
);

    typedef logic signed [WIDTH-1:0] sample;

    // COMPARE-EXCHANGE FUNCTIONS
    function automatic sample smaller(input sample a, input sample b);
        return (a < b) ? a : b;
    endfunction

    function automatic sample larger(input sample a, input sample b);
        return (a < b) ? b : a;
    endfunction

    function automatic sample median_of_three(input sample a, input sample b, input sample c);
        return larger(smaller(a, b), smaller(larger(a, b), c));
    endfunction

    // STAGE GATES
    logic first_clock;
    logic second_clock;
    logic third_clock;

    clock_gate first_gate (
        .clk       (clk),
        .enable    (stage_load[1] || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (first_clock)
    );

    clock_gate second_gate (
        .clk       (clk),
        .enable    (stage_load[2] || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (second_clock)
    );

    clock_gate third_gate (
        .clk       (clk),
        .enable    (stage_load[3] || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (third_clock)
    );

    // STAGE 1: SORT EACH TRIPLE
    sample low [3];
    sample middle [3];
    sample high [3];

    always_ff @(posedge first_clock) begin
        for (int t = 0; t < 3; t++) begin
            sample a;
            sample b;
            sample c;
            sample first_low;
            sample first_high;
            sample second_low;
            a = sample'(values[WIDTH * (3 * t) +: WIDTH]);
            b = sample'(values[WIDTH * (3 * t + 1) +: WIDTH]);
            c = sample'(values[WIDTH * (3 * t + 2) +: WIDTH]);
            first_low  = smaller(a, b);
            first_high = larger(a, b);
            second_low = smaller(first_high, c);
            low[t]    <= smaller(first_low, second_low);
            middle[t] <= larger(first_low, second_low);
            high[t]   <= larger(first_high, c);
        end
    end

    // STAGE 2: MAX OF LOWS, MEDIAN OF MIDDLES, MIN OF HIGHS
    // The median of the nine is the median of these three, ties included.
    sample largest_low;
    sample middle_median;
    sample smallest_high;

    always_ff @(posedge second_clock) begin
        largest_low   <= larger(larger(low[0], low[1]), low[2]);
        middle_median <= median_of_three(middle[0], middle[1], middle[2]);
        smallest_high <= smaller(smaller(high[0], high[1]), high[2]);
    end

    // STAGE 3: MEDIAN OF THE THREE
    always_ff @(posedge third_clock) begin
        median <= median_of_three(largest_low, middle_median, smallest_high);
    end

endmodule
