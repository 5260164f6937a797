// Writes the concealed lines to the frame store and marks each finished macroblock.

module write_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // WRITE DESCRIPTORS
    input  logic         store_valid,
    output logic         store_ready,
    input  logic [3:0]   store_tag,
    input  logic [6:0]   store_col,
    input  logic [5:0]   store_row,
    input  logic [11:0]  store_stride,
    input  logic [27:0]  store_luma_address,    // 16-byte units
    input  logic [27:0]  store_chroma_address,

    // OUTPUT LINES
    input  logic         line_valid,
    output logic         line_ready,
    input  logic [4:0]   line_index,            // 0 to 15 luma, 16 to 23 chroma
    input  logic [127:0] line_data,

    // WRITE PORT
    output logic         fs_awvalid,
    input  logic         fs_awready,
    output logic [31:0]  fs_awaddr,
    output logic         fs_wvalid,
    input  logic         fs_wready,
    output logic [127:0] fs_wdata,
    input  logic         fs_bvalid,
    output logic         fs_bready,
    input  logic [1:0]   fs_bresp,
    output logic         event_write_error,

    // CONCEALMENT MARKS
    output logic         mark_valid,
    input  logic         mark_ready,
    output logic [3:0]   mark_tag,
    output logic [6:0]   mark_col,
    output logic [5:0]   mark_row
);

    localparam logic [4:0] FIRST_CHROMA_LINE = 5'd16;
    localparam logic [4:0] LAST_LINE = 5'd23;

    // LINE ADDRESS
    logic        address_ready;
    logic        data_ready;
    logic        pending_ready;
    logic        line_take;
    logic        last_line;
    logic [27:0] next_address;
    logic [27:0] line_address;

    assign line_ready = address_ready && data_ready && pending_ready && store_valid;
    assign line_take = line_valid && line_ready;
    assign last_line = line_index == LAST_LINE;
    assign store_ready = line_take && last_line;

    always_comb begin
        if (line_index == 5'd0) begin
            line_address = store_luma_address;
        end else if (line_index == FIRST_CHROMA_LINE) begin
            line_address = store_chroma_address;
        end else begin
            line_address = next_address;
        end
    end

    logic next_clock;

    clock_gate next_gate (
        .clk       (clk),
        .enable    (line_take || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (next_clock)
    );

    always_ff @(posedge next_clock) begin
        if (line_take) begin
            next_address <= line_address + {16'd0, store_stride};
        end
    end

    // ADDRESS AND DATA PINS
    logic [27:0] address_unit;

    pipeline_register #(
        .WIDTH (28)
    ) address_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (line_take),
        .in_ready  (address_ready),
        .in_data   (line_address),
        .out_valid (fs_awvalid),
        .out_ready (fs_awready),
        .out_data  (address_unit)
    );

    assign fs_awaddr = {address_unit, 4'd0};

    pipeline_register #(
        .WIDTH (128)
    ) data_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (line_take),
        .in_ready  (data_ready),
        .in_data   (line_data),
        .out_valid (fs_wvalid),
        .out_ready (fs_wready),
        .out_data  (fs_wdata)
    );

    // MACROBLOCKS AWAITING RESPONSES
    logic        pending_valid;
    logic [16:0] pending_head;
    logic        pending_pop;

    register_fifo #(
        .WIDTH (17),
        .DEPTH (2)
    ) pending_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (line_take && last_line),
        .in_ready  (pending_ready),
        .in_data   ({store_tag, store_col, store_row}),
        .out_valid (pending_valid),
        .out_ready (pending_pop),
        .out_data  (pending_head)
    );

    // RESPONSE PINS
    logic       response_valid;
    logic       response_ready;
    logic [1:0] response;

    pipeline_register #(
        .WIDTH (2)
    ) response_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (fs_bvalid),
        .in_ready  (fs_bready),
        .in_data   (fs_bresp),
        .out_valid (response_valid),
        .out_ready (response_ready),
        .out_data  (response)
    );

    // RESPONSE COUNT
    // Responses come back in order, so every 24th one completes the oldest
    // macroblock. It waits while the previous mark is still offered.
    logic [4:0] response_count;
    logic       last_response;
    logic       response_take;

    assign last_response = response_count == LAST_LINE;
    assign response_ready = !last_response || (pending_valid && (!mark_valid || mark_ready));
    assign response_take = response_valid && response_ready;
    assign pending_pop = response_take && last_response;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_count <= '0;
            event_write_error <= 1'b0;
            mark_valid <= 1'b0;
            mark_tag <= '0;
            mark_col <= '0;
            mark_row <= '0;
        end else begin
            if (response_take) begin
                response_count <= last_response ? 5'd0 : response_count + 5'd1;
            end

            event_write_error <= response_take && response != 2'b00;

            if (pending_pop) begin
                mark_valid <= 1'b1;
                {mark_tag, mark_col, mark_row} <= pending_head;
            end else if (mark_ready) begin
                mark_valid <= 1'b0;
            end
        end
    end

endmodule
