// Concealment datapath: reference reads, bilinear lanes and frame-store writes.

module conceal_datapath #(
    parameter int LANES = 16    // 8 to 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // SETTINGS OF THE HEAD PICTURE
    input  logic [11:0]  head_stride,
    input  logic [27:0]  head_luma_base,
    input  logic [27:0]  head_luma_reference,
    input  logic [27:0]  head_chroma_base,
    input  logic [27:0]  head_chroma_reference,

    // CONCEALMENT REQUESTS
    input  logic         fetch_valid,
    output logic         fetch_ready,
    input  logic [3:0]   fetch_tag,
    input  logic [6:0]   fetch_col,
    input  logic [5:0]   fetch_row,
    input  logic [12:0]  fetch_qx,
    input  logic [11:0]  fetch_qy,
    input  logic         fetch_grey,

    // CONCEALMENT MARKS
    output logic         mark_valid,
    input  logic         mark_ready,
    output logic [3:0]   mark_tag,
    output logic [6:0]   mark_col,
    output logic [5:0]   mark_row,

    // EVENTS
    output logic         event_read_error,
    output logic         event_write_error,

    // FRAME STORE
    output logic         fs_arvalid,
    input  logic         fs_arready,
    output logic [31:0]  fs_araddr,
    output logic [7:0]   fs_arlen,
    input  logic         fs_rvalid,
    output logic         fs_rready,
    input  logic [127:0] fs_rdata,
    input  logic [1:0]   fs_rresp,
    input  logic         fs_rlast,
    output logic         fs_awvalid,
    input  logic         fs_awready,
    output logic [31:0]  fs_awaddr,
    output logic         fs_wvalid,
    input  logic         fs_wready,
    output logic [127:0] fs_wdata,
    input  logic         fs_bvalid,
    output logic         fs_bready,
    input  logic [1:0]   fs_bresp
);

    // Eight or more lanes need at most two passes a line.
    localparam int PASSES = (16 + LANES - 1) / LANES;
    localparam logic LAST_PASS = 1'(PASSES - 1);

    // FETCH
    logic         align_valid;
    logic         align_ready;
    logic         align_grey;
    logic [3:0]   align_luma_offset;
    logic [3:0]   align_chroma_offset;
    logic [2:0]   align_luma_x;
    logic [2:0]   align_luma_y;
    logic [2:0]   align_chroma_x;
    logic [2:0]   align_chroma_y;
    logic         beat_valid;
    logic         beat_ready;
    logic [127:0] beat_data;
    logic         store_valid;
    logic         store_ready;
    logic [3:0]   store_tag;
    logic [6:0]   store_col;
    logic [5:0]   store_row;
    logic [11:0]  store_stride;
    logic [27:0]  store_luma_address;
    logic [27:0]  store_chroma_address;

    fetch_unit fetch (
        .clk                  (clk),
        .rst_n                (rst_n),
        .head_stride          (head_stride),
        .head_luma_base       (head_luma_base),
        .head_luma_reference  (head_luma_reference),
        .head_chroma_base     (head_chroma_base),
        .head_chroma_reference (head_chroma_reference),
        .fetch_valid          (fetch_valid),
        .fetch_ready          (fetch_ready),
        .fetch_tag            (fetch_tag),
        .fetch_col            (fetch_col),
        .fetch_row            (fetch_row),
        .fetch_qx             (fetch_qx),
        .fetch_qy             (fetch_qy),
        .fetch_grey           (fetch_grey),
        .fs_arvalid           (fs_arvalid),
        .fs_arready           (fs_arready),
        .fs_araddr            (fs_araddr),
        .fs_arlen             (fs_arlen),
        .fs_rvalid            (fs_rvalid),
        .fs_rready            (fs_rready),
        .fs_rdata             (fs_rdata),
        .fs_rresp             (fs_rresp),
        .fs_rlast             (fs_rlast),
        .event_read_error     (event_read_error),
        .align_valid          (align_valid),
        .align_ready          (align_ready),
        .align_grey           (align_grey),
        .align_luma_offset    (align_luma_offset),
        .align_chroma_offset  (align_chroma_offset),
        .align_luma_x         (align_luma_x),
        .align_luma_y         (align_luma_y),
        .align_chroma_x       (align_chroma_x),
        .align_chroma_y       (align_chroma_y),
        .beat_valid           (beat_valid),
        .beat_ready           (beat_ready),
        .beat_data            (beat_data),
        .store_valid          (store_valid),
        .store_ready          (store_ready),
        .store_tag            (store_tag),
        .store_col            (store_col),
        .store_row            (store_row),
        .store_stride         (store_stride),
        .store_luma_address   (store_luma_address),
        .store_chroma_address (store_chroma_address)
    );

    // ALIGNER
    logic         pair_valid;
    logic         pair_done;
    logic         pair_chroma;
    logic [2:0]   pair_weight_x;
    logic [2:0]   pair_weight_y;
    logic [4:0]   pair_index;
    logic [143:0] top_row;
    logic [143:0] bottom_row;

    reference_aligner aligner (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .descriptor_valid         (align_valid),
        .descriptor_ready         (align_ready),
        .descriptor_grey          (align_grey),
        .descriptor_luma_offset   (align_luma_offset),
        .descriptor_chroma_offset (align_chroma_offset),
        .descriptor_luma_x        (align_luma_x),
        .descriptor_luma_y        (align_luma_y),
        .descriptor_chroma_x      (align_chroma_x),
        .descriptor_chroma_y      (align_chroma_y),
        .beat_valid               (beat_valid),
        .beat_ready               (beat_ready),
        .beat_data                (beat_data),
        .pair_valid               (pair_valid),
        .pair_done                (pair_done),
        .pair_chroma              (pair_chroma),
        .pair_weight_x            (pair_weight_x),
        .pair_weight_y            (pair_weight_y),
        .pair_index               (pair_index),
        .top_row                  (top_row),
        .bottom_row               (bottom_row)
    );

    // LANE PIPELINE CONTROL
    logic       line_ready;
    logic       pair_pass;
    logic       first_valid;
    logic       first_pass;
    logic [4:0] first_index;
    logic [2:0] first_weight_y;
    logic       second_valid;
    logic       second_pass;
    logic [4:0] second_index;
    logic       assembly_valid;
    logic       first_load;
    logic       second_load;
    logic       second_advance;

    assign second_advance = second_valid && ((second_pass == LAST_PASS) ? line_ready : !assembly_valid);
    assign second_load = first_valid && (!second_valid || second_advance);
    assign first_load = pair_valid && (!first_valid || second_load);
    assign pair_done = first_load && (pair_pass == LAST_PASS);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_pass <= 1'b0;
            first_valid <= 1'b0;
            second_valid <= 1'b0;
            assembly_valid <= 1'b0;
        end else begin
            if (first_load) begin
                pair_pass <= pair_done ? 1'b0 : !pair_pass;
            end
            first_valid <= first_load || (first_valid && !second_load);
            second_valid <= second_load || (second_valid && !second_advance);
            if (second_advance) begin
                assembly_valid <= second_pass != LAST_PASS;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (first_load) begin
            first_pass <= pair_pass;
            first_index <= pair_index;
            first_weight_y <= pair_weight_y;
        end
        if (second_load) begin
            second_pass <= first_pass;
            second_index <= first_index;
        end
    end

    // LANES
    // Lane k takes output byte k in the first pass and LANES + k in the second.
    // Chroma lines interleave Cb and Cr, so the right-hand neighbour of a
    // chroma byte is two bytes along.
    logic [7:0] lane_sample [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [7:0] top_left_choice [PASSES];
        logic [7:0] top_right_choice [PASSES];
        logic [7:0] bottom_left_choice [PASSES];
        logic [7:0] bottom_right_choice [PASSES];
        logic       used_choice [PASSES];

        for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
            localparam int POSITION = pass * LANES + lane;

            if (POSITION < 16) begin : g_used
                assign top_left_choice[pass] = top_row[8*POSITION +: 8];
                assign top_right_choice[pass] = pair_chroma ? top_row[8*(POSITION+2) +: 8] : top_row[8*(POSITION+1) +: 8];
                assign bottom_left_choice[pass] = bottom_row[8*POSITION +: 8];
                assign bottom_right_choice[pass] = pair_chroma ? bottom_row[8*(POSITION+2) +: 8] : bottom_row[8*(POSITION+1) +: 8];
                assign used_choice[pass] = 1'b1;
            end else begin : g_idle
                assign top_left_choice[pass] = '0;
                assign top_right_choice[pass] = '0;
                assign bottom_left_choice[pass] = '0;
                assign bottom_right_choice[pass] = '0;
                assign used_choice[pass] = 1'b0;
            end
        end

        logic pass_select;
        logic first_pass_select;

        if (PASSES > 1) begin : g_two_passes
            assign pass_select = pair_pass;
            assign first_pass_select = first_pass;
        end else begin : g_one_pass
            assign pass_select = 1'b0;
            assign first_pass_select = 1'b0;
        end

        bilinear_lane lane_unit (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .first_enable  (first_load && used_choice[pass_select]),
            .second_enable (second_load && used_choice[first_pass_select]),
            .weight_x      (pair_weight_x),
            .weight_y      (first_weight_y),
            .top_left      (top_left_choice[pass_select]),
            .top_right     (top_right_choice[pass_select]),
            .bottom_left   (bottom_left_choice[pass_select]),
            .bottom_right  (bottom_right_choice[pass_select]),
            .sample        (lane_sample[lane])
        );
    end

    // LINE ASSEMBLY
    logic [127:0] line_data;

    for (genvar position = 0; position < 16; position++) begin : g_byte
        if (position / LANES == PASSES - 1) begin : g_last_pass
            assign line_data[8*position +: 8] = lane_sample[position % LANES];
        end else begin : g_held
            logic [7:0] held;

            always_ff @(posedge clk) begin
                if (second_advance && second_pass != LAST_PASS) begin
                    held <= lane_sample[position % LANES];
                end
            end

            assign line_data[8*position +: 8] = held;
        end
    end

    // WRITE
    write_unit write (
        .clk                  (clk),
        .rst_n                (rst_n),
        .store_valid          (store_valid),
        .store_ready          (store_ready),
        .store_tag            (store_tag),
        .store_col            (store_col),
        .store_row            (store_row),
        .store_stride         (store_stride),
        .store_luma_address   (store_luma_address),
        .store_chroma_address (store_chroma_address),
        .line_valid           (second_valid && second_pass == LAST_PASS),
        .line_ready           (line_ready),
        .line_index           (second_index),
        .line_data            (line_data),
        .fs_awvalid           (fs_awvalid),
        .fs_awready           (fs_awready),
        .fs_awaddr            (fs_awaddr),
        .fs_wvalid            (fs_wvalid),
        .fs_wready            (fs_wready),
        .fs_wdata             (fs_wdata),
        .fs_bvalid            (fs_bvalid),
        .fs_bready            (fs_bready),
        .fs_bresp             (fs_bresp),
        .event_write_error    (event_write_error),
        .mark_valid           (mark_valid),
        .mark_ready           (mark_ready),
        .mark_tag             (mark_tag),
        .mark_col             (mark_col),
        .mark_row             (mark_row)
    );

endmodule
