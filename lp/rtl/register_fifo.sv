// Small first-in first-out queue held in flops.

module register_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 2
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

    localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
    localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
    localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);

    // STORAGE
    logic [WIDTH-1:0]         entries [DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [COUNT_WIDTH-1:0]   count;
    logic [COUNT_WIDTH-1:0]   count_next;
    logic                     push;
    logic                     pop;

    assign push = in_valid && in_ready;
    assign pop = out_valid && out_ready;
    assign out_data = entries[read_pointer];

    always_comb begin
        count_next = count;
        if (push && !pop) begin
            count_next = count + 1'b1;
        end else if (pop && !push) begin
            count_next = count - 1'b1;
        end
    end

    // POINTERS AND FLAGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            in_ready <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
            end
            count <= count_next;
            in_ready <= count_next != FULL_COUNT;
            out_valid <= count_next != '0;
        end
    end

    // ENTRIES
    logic entries_clock;

    clock_gate entries_gate (
        .clk       (clk),
        .enable    (push || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (entries_clock)
    );

    always_ff @(posedge entries_clock) begin
        if (push) begin
            entries[write_pointer] <= in_data;
        end
    end

endmodule
