// Concealment vector from the median of the previous picture's 3 x 3 neighbourhood.

module vector_extrapolator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [6:0]   head_pic_width,
    input  logic [5:0]   head_pic_height,

    input  logic         sched_valid,
    output logic         sched_ready,
    input  logic [3:0]   sched_tag,
    input  logic [6:0]   sched_col,
    input  logic [5:0]   sched_row,
    input  logic         sched_first,

    output logic [7:0]   bank_read,
    output logic [71:0]  bank_address,       // bank b at bits 9b + 8 to 9b
    input  logic [511:0] bank_data,          // bank b at bits 64b + 63 to 64b

    output logic         wb_valid,
    input  logic         wb_ready,
    output logic [3:0]   wb_tag,
    output logic [6:0]   wb_col,
    output logic [5:0]   wb_row,
    output logic [13:0]  wb_mvx,
    output logic [11:0]  wb_mvy,

    output logic         fetch_valid,
    input  logic         fetch_ready,
    output logic [3:0]   fetch_tag,
    output logic [6:0]   fetch_col,
    output logic [5:0]   fetch_row,
    output logic [12:0]  fetch_qx,
    output logic [11:0]  fetch_qy,
    output logic         fetch_grey,

    output logic [7:0]   vector_latency_max,
    input  logic         latency_clear
);

    typedef struct packed {
        logic [3:0] tag;
        logic [6:0] col;
        logic [5:0] row;
        logic       first;
        logic       top_edge;                // row r - 1 lies outside
        logic       bottom_edge;             // row r + 1 lies outside
        logic       left_edge;               // column c - 1 lies outside
        logic       right_edge;              // column c + 1 lies outside
    } macroblock_request;

    // The stored entry without distance and concealed flag.
    typedef struct packed {
        logic        intra;
        logic [11:0] mvy;
        logic [13:0] mvx;
    } field_entry;

    // SETTINGS
    logic [6:0]         width;
    logic [5:0]         height;
    logic signed [14:0] limit_x;             // 4 (16 W - 17)
    logic signed [13:0] limit_y;             // 4 (16 H - 17)

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            width   <= '0;
            height  <= '0;
            limit_x <= '0;
            limit_y <= '0;
        end else begin
            width   <= head_pic_width;
            height  <= head_pic_height;
            limit_x <= signed'({2'b00, width, 6'd0}) - 15'sd68;
            limit_y <= signed'({2'b00, height, 6'd0}) - 14'sd68;
        end
    end

    // REQUEST INPUT
    logic              take;
    macroblock_request incoming;

    assign take = sched_valid & sched_ready;

    always_comb begin
        incoming.tag         = sched_tag;
        incoming.col         = sched_col;
        incoming.row         = sched_row;
        incoming.first       = sched_first;
        incoming.top_edge    = sched_row == 6'd0;
        incoming.bottom_edge = 7'(sched_row) + 7'd1 >= 7'(height);
        incoming.left_edge   = sched_col == 7'd0;
        incoming.right_edge  = sched_col + 7'd1 >= width;
    end

    // PIPELINE
    // Index k holds the request in cycle k of the schedule, where cycle 1 is
    // the cycle in which the request is taken.
    logic [11:2]       stage_valid;
    macroblock_request stage [2:11];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[10:2], take};
        end
    end

    // The requests' fields move while a request is taken or in flight.
    logic stage_clock;

    clock_gate stage_gate (
        .clk       (clk),
        .enable    (take || (|stage_valid[10:2]) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        stage[2] <= incoming;
        for (int k = 3; k <= 11; k++) begin
            stage[k] <= stage[k - 1];
        end
    end

    // BANK READS
    // The left word of each row goes out in cycle 2 and the right word in
    // cycle 3. Cycle 2 never takes a request, so the two never meet.
    macroblock_request reading;
    logic              read_active;
    logic              read_right;
    logic [5:0]        row_above;
    logic [5:0]        row_below;
    logic [5:0]        word;
    logic [8:0]        address_above;
    logic [8:0]        address_centre;
    logic [8:0]        address_below;
    logic [7:0]        read_next;
    logic [71:0]       address_next;

    function automatic logic [8:0] word_address(input logic slot, input logic [2:0] row_group, input logic [5:0] offset);
        return {slot, 8'(row_group) * 8'd40 + 8'(offset)};
    endfunction

    assign read_right  = ~take;
    assign reading     = take ? incoming : stage[2];
    assign read_active = (take | stage_valid[2]) & ~reading.first;
    assign row_above   = reading.row - 6'd1;
    assign row_below   = reading.row + 6'd1;

    // Columns c - 1 to c + 1 span words (c - 1) div 2 and (c + 1) div 2.
    always_comb begin
        if (read_right) begin
            word = reading.col[0] ? reading.col[6:1] + 6'd1 : reading.col[6:1];
        end else if (reading.col[0] | reading.left_edge) begin
            word = reading.col[6:1];
        end else begin
            word = reading.col[6:1] - 6'd1;
        end
    end

    // Picture X reads slot (X - 1) mod 2.
    assign address_above  = word_address(~reading.tag[0], row_above[5:3], word);
    assign address_centre = word_address(~reading.tag[0], reading.row[5:3], word);
    assign address_below  = word_address(~reading.tag[0], row_below[5:3], word);

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            read_next[b]             = 1'b0;
            address_next[9 * b +: 9] = address_centre;
            if (row_above[2:0] == 3'(b)) begin
                read_next[b]             = read_active & ~reading.top_edge;
                address_next[9 * b +: 9] = address_above;
            end
            if (row_below[2:0] == 3'(b)) begin
                read_next[b]             = read_active & ~reading.bottom_edge;
                address_next[9 * b +: 9] = address_below;
            end
            if (reading.row[2:0] == 3'(b)) begin
                read_next[b] = read_active;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read <= '0;
        end else begin
            bank_read <= read_next;
        end
    end

    logic address_clock;

    clock_gate address_gate (
        .clk       (clk),
        .enable    ((|read_next) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (address_clock)
    );

    always_ff @(posedge address_clock) begin
        bank_address <= address_next;
    end

    // READ DATA CAPTURE
    // The left words arrive in cycle 5 and the right words in cycle 6.
    field_entry neighbour [3][3];            // row above to below, column left to right
    logic [63:0] arriving [3];

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            logic [2:0] bank;
            bank = (stage_valid[5] ? 3'(stage[5].row) : 3'(stage[6].row)) + 3'(i) - 3'd1;
            arriving[i] = bank_data[64 * bank +: 64];
        end
    end

    function automatic field_entry unpack_entry(input logic [31:0] stored);
        field_entry unpacked;
        unpacked.intra = stored[30];
        unpacked.mvy   = stored[25:14];
        unpacked.mvx   = stored[13:0];
        return unpacked;
    endfunction

    logic neighbour_clock;

    clock_gate neighbour_gate (
        .clk       (clk),
        .enable    (stage_valid[5] || stage_valid[6] || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (neighbour_clock)
    );

    always_ff @(posedge neighbour_clock) begin
        for (int i = 0; i < 3; i++) begin
            if (stage_valid[5]) begin
                if (stage[5].col[0]) begin
                    neighbour[i][0] <= unpack_entry(arriving[i][31:0]);
                    neighbour[i][1] <= unpack_entry(arriving[i][63:32]);
                end else begin
                    neighbour[i][0] <= unpack_entry(arriving[i][63:32]);
                end
            end
            if (stage_valid[6]) begin
                if (stage[6].col[0]) begin
                    neighbour[i][2] <= unpack_entry(arriving[i][31:0]);
                end else begin
                    neighbour[i][1] <= unpack_entry(arriving[i][31:0]);
                    neighbour[i][2] <= unpack_entry(arriving[i][63:32]);
                end
            end
        end
    end

    // NEIGHBOURHOOD
    // Intra neighbours count as a zero vector and neighbours outside the
    // picture take the co-located entry. A first picture has no field.
    logic [9*14-1:0] horizontal;
    logic [9*12-1:0] vertical;
    logic            neighbourhood_clock;

    clock_gate neighbourhood_gate (
        .clk       (clk),
        .enable    (stage_valid[7] || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (neighbourhood_clock)
    );

    always_ff @(posedge neighbourhood_clock) begin
        for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 3; j++) begin
                field_entry chosen;
                logic       outside;
                outside = (i == 0 && stage[7].top_edge)
                        || (i == 2 && stage[7].bottom_edge)
                        || (j == 0 && stage[7].left_edge)
                        || (j == 2 && stage[7].right_edge);
                chosen = outside ? neighbour[1][1] : neighbour[i][j];
                if (chosen.intra || stage[7].first) begin
                    horizontal[14 * (3 * i + j) +: 14] <= '0;
                    vertical[12 * (3 * i + j) +: 12]   <= '0;
                end else begin
                    horizontal[14 * (3 * i + j) +: 14] <= chosen.mvx;
                    vertical[12 * (3 * i + j) +: 12]   <= chosen.mvy;
                end
            end
        end
    end

    // MEDIANS
    logic [13:0] median_x;
    logic [11:0] median_y;

    median_of_nine #(
        .WIDTH (14)
    ) u_median_x (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .stage_load (stage_valid[10:8]),
        .values     (horizontal),
        .median     (median_x)
    );

    median_of_nine #(
        .WIDTH (12)
    ) u_median_y (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .stage_load (stage_valid[10:8]),
        .values     (vertical),
        .median     (median_y)
    );

    // CLAMP
    // The lower bound is applied last, so a picture one macroblock wide
    // (negative upper bound) fetches from position 0.
    logic signed [14:0] position_x;
    logic signed [13:0] position_y;
    logic signed [14:0] bounded_x;
    logic signed [13:0] bounded_y;
    logic [12:0]        clamped_x;
    logic [11:0]        clamped_y;

    assign position_x = signed'({2'b00, stage[11].col, 6'd0}) + 15'(signed'(median_x));
    assign position_y = signed'({2'b00, stage[11].row, 6'd0}) + 14'(signed'(median_y));
    assign bounded_x  = (position_x > limit_x) ? limit_x : position_x;
    assign bounded_y  = (position_y > limit_y) ? limit_y : position_y;
    assign clamped_x  = bounded_x[14] ? 13'd0 : bounded_x[12:0];
    assign clamped_y  = bounded_y[13] ? 12'd0 : bounded_y[11:0];

    // FETCH REQUEST
    logic        fetch_in_ready;
    logic [42:0] fetch_word;
    logic [42:0] fetch_out;

    assign fetch_word = {stage[11].tag, stage[11].col, stage[11].row, clamped_x, clamped_y, stage[11].first};

    // Admission below keeps at most two requests open, so neither queue
    // can be full when a result arrives and in_ready goes unused.
    pipeline_register #(
        .WIDTH (43)
    ) u_fetch_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[11]),
        .in_ready  (fetch_in_ready),
        .in_data   (fetch_word),
        .out_valid (fetch_valid),
        .out_ready (fetch_ready),
        .out_data  (fetch_out)
    );

    assign {fetch_tag, fetch_col, fetch_row, fetch_qx, fetch_qy, fetch_grey} = fetch_out;

    // WRITE-BACK
    // The unclamped vector is written back, a zero one for a first picture.
    logic        wb_in_ready;
    logic [42:0] wb_word;
    logic [42:0] wb_out;

    assign wb_word = {stage[11].tag, stage[11].col, stage[11].row, median_x, median_y};

    pipeline_register #(
        .WIDTH (43)
    ) u_wb_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[11]),
        .in_ready  (wb_in_ready),
        .in_data   (wb_word),
        .out_valid (wb_valid),
        .out_ready (wb_ready),
        .out_data  (wb_out)
    );

    assign {wb_tag, wb_col, wb_row, wb_mvx, wb_mvy} = wb_out;

    // ADMISSION
    // A second request is taken only while the first is still in the
    // pipeline and the datapath waits idle for it, so that each vector is
    // shown as soon as it is formed. A ready seen in a handover cycle says
    // nothing about the next vector, hence the fetch_valid term.
    logic [1:0] pending;                     // taken, fetch not yet handed over
    logic [1:0] in_flight;                   // taken, not yet in the fetch queue
    logic [1:0] wb_pending;                  // taken, write-back not yet handed over
    logic [1:0] pending_next;
    logic [1:0] in_flight_next;
    logic [1:0] wb_pending_next;
    logic       admit;

    assign pending_next    = pending + 2'(take) - 2'(fetch_valid & fetch_ready);
    assign in_flight_next  = in_flight + 2'(take) - 2'(stage_valid[11]);
    assign wb_pending_next = wb_pending + 2'(take) - 2'(wb_valid & wb_ready);
    assign admit = (wb_pending_next < 2'd2)
                 & ((pending_next == 2'd0)
                   | ((pending_next == 2'd1) & (in_flight_next == 2'd1) & fetch_ready & ~fetch_valid));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending     <= '0;
            in_flight   <= '0;
            wb_pending  <= '0;
            sched_ready <= 1'b0;
        end else begin
            pending     <= pending_next;
            in_flight   <= in_flight_next;
            wb_pending  <= wb_pending_next;
            sched_ready <= admit & ~take;
        end
    end

    // LATENCY
    // Each request's age counts from 2 in the cycle after it was taken, so
    // the age when its vector is first shown equals the cycles since the
    // tracker scheduled it.
    logic [7:0] age [2];
    logic [1:0] age_valid;
    logic       shown;                       // fetch_valid seen in an earlier cycle
    logic       first_show;
    logic [7:0] age_older;
    logic [7:0] age_newer;

    assign first_show = fetch_valid & ~shown;
    assign age_older  = (age[0] == 8'hFF) ? age[0] : age[0] + 8'd1;
    assign age_newer  = (age[1] == 8'hFF) ? age[1] : age[1] + 8'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shown              <= 1'b0;
            age_valid          <= '0;
            age[0]             <= '0;
            age[1]             <= '0;
            vector_latency_max <= '0;
        end else begin
            shown <= fetch_valid & ~fetch_ready;

            // A write clears the maximum, but a latency counted in the
            // same cycle is kept as the new one.
            if (latency_clear) begin
                vector_latency_max <= first_show ? age[0] : '0;
            end else if (first_show && age[0] > vector_latency_max) begin
                vector_latency_max <= age[0];
            end

            case ({first_show, take})
                2'b01: begin
                    if (age_valid[0]) begin
                        age[0]    <= age_older;
                        age[1]    <= 8'd2;
                        age_valid <= 2'b11;
                    end else begin
                        age[0]    <= 8'd2;
                        age_valid <= 2'b01;
                    end
                end
                2'b10: begin
                    age[0]    <= age_newer;
                    age_valid <= {1'b0, age_valid[1]};
                end
                2'b11: begin
                    if (age_valid[1]) begin
                        age[0] <= age_newer;
                        age[1] <= 8'd2;
                    end else begin
                        age[0]    <= 8'd2;
                        age_valid <= 2'b01;
                    end
                end
                default: begin
                    age[0] <= age_older;
                    age[1] <= age_newer;
                end
            endcase
        end
    end

endmodule
