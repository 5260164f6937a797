// Aligns the reference rows of each macroblock and hands row pairs to the lanes.

module reference_aligner (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // MACROBLOCK DESCRIPTORS
    input  logic         descriptor_valid,
    output logic         descriptor_ready,
    input  logic         descriptor_grey,
    input  logic [3:0]   descriptor_luma_offset,    // byte of the first sample in its beat
    input  logic [3:0]   descriptor_chroma_offset,
    input  logic [2:0]   descriptor_luma_x,
    input  logic [2:0]   descriptor_luma_y,
    input  logic [2:0]   descriptor_chroma_x,
    input  logic [2:0]   descriptor_chroma_y,

    // READ BEATS
    input  logic         beat_valid,
    output logic         beat_ready,
    input  logic [127:0] beat_data,

    // ROW PAIRS
    output logic         pair_valid,
    input  logic         pair_done,                 // the lanes took the last pass of the pair
    output logic         pair_chroma,
    output logic [2:0]   pair_weight_x,
    output logic [2:0]   pair_weight_y,
    output logic [4:0]   pair_index,                // output line 0 to 23
    output logic [143:0] top_row,
    output logic [143:0] bottom_row
);

    localparam logic [4:0] LAST_LUMA_ROW = 5'd16;
    localparam logic [4:0] LAST_READ_ROW = 5'd25;
    localparam logic [4:0] LAST_GREY_PAIR = 5'd23;
    localparam logic [143:0] GREY_ROW = {18{8'h80}};

    // ACTIVE MACROBLOCK
    logic       active;
    logic       grey;
    logic [3:0] luma_offset;
    logic [3:0] chroma_offset;
    logic [2:0] luma_x;
    logic [2:0] luma_y;
    logic [2:0] chroma_x;
    logic [2:0] chroma_y;
    logic [4:0] row_count;      // fetched row, or output line when grey
    logic       second_beat;

    // ROW STEP
    logic pair_free;
    logic chroma_row;
    logic last_row;
    logic row_step;
    logic finish;
    logic has_pair;

    assign pair_free = !pair_valid || pair_done;
    assign chroma_row = row_count > LAST_LUMA_ROW;
    assign last_row = grey ? (row_count == LAST_GREY_PAIR) : (row_count == LAST_READ_ROW);
    assign beat_ready = active && !grey && (!second_beat || pair_free);
    assign row_step = active && pair_free && (grey || (beat_valid && second_beat));
    assign finish = row_step && last_row;
    assign descriptor_ready = !active || finish;

    // The first row of each plane only primes the pair.
    assign has_pair = (row_count != 5'd0) && (row_count != LAST_LUMA_ROW + 5'd1);

    // ALIGNMENT
    logic [127:0] low_beat;
    logic [3:0]   offset;
    logic [255:0] both_beats;
    logic [143:0] aligned;

    assign offset = chroma_row ? chroma_offset : luma_offset;
    assign both_beats = {beat_data, low_beat};
    assign aligned = 144'(both_beats >> {offset, 3'b000});

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            grey <= 1'b0;
            row_count <= '0;
            second_beat <= 1'b0;
            pair_valid <= 1'b0;
        end else begin
            if (descriptor_valid && descriptor_ready) begin
                active <= 1'b1;
                grey <= descriptor_grey;
            end else if (finish) begin
                active <= 1'b0;
            end

            if (beat_valid && beat_ready) begin
                second_beat <= !second_beat;
            end

            if (row_step) begin
                row_count <= finish ? 5'd0 : row_count + 5'd1;
            end

            if (row_step) begin
                pair_valid <= grey || has_pair;
            end else if (pair_done) begin
                pair_valid <= 1'b0;
            end
        end
    end

    // DESCRIPTOR FIELDS
    logic descriptor_clock;

    clock_gate descriptor_gate (
        .clk       (clk),
        .enable    ((descriptor_valid && descriptor_ready) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (descriptor_clock)
    );

    always_ff @(posedge descriptor_clock) begin
        if (descriptor_valid && descriptor_ready) begin
            luma_offset <= descriptor_luma_offset;
            chroma_offset <= descriptor_chroma_offset;
            luma_x <= descriptor_luma_x;
            luma_y <= descriptor_luma_y;
            chroma_x <= descriptor_chroma_x;
            chroma_y <= descriptor_chroma_y;
        end
    end

    // ROWS
    logic beat_clock;
    logic row_clock;

    clock_gate beat_gate (
        .clk       (clk),
        .enable    ((beat_valid && beat_ready && !second_beat) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
        if (beat_valid && beat_ready && !second_beat) begin
            low_beat <= beat_data;
        end
    end

    clock_gate row_gate (
        .clk       (clk),
        .enable    (row_step || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock) begin
        if (row_step && grey) begin
            top_row <= GREY_ROW;
            bottom_row <= GREY_ROW;
        end else if (row_step) begin
            top_row <= bottom_row;
            bottom_row <= aligned;
        end
    end

    // PAIR FIELDS
    // Grey lines carry the luma weights, which cannot change a flat 128.
    always_ff @(posedge row_clock) begin
        if (row_step && grey) begin
            pair_chroma <= row_count > 5'd15;
            pair_weight_x <= luma_x;
            pair_weight_y <= luma_y;
            pair_index <= row_count;
        end else if (row_step) begin
            pair_chroma <= chroma_row;
            pair_weight_x <= chroma_row ? chroma_x : luma_x;
            pair_weight_y <= chroma_row ? chroma_y : luma_y;
            pair_index <= chroma_row ? row_count - 5'd2 : row_count - 5'd1;
        end
    end

endmodule
