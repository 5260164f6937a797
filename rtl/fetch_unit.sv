// Turns concealment requests into frame-store reads and checks the returned beats.

module fetch_unit (
    input  logic         clk,
    input  logic         rst_n,

    // SETTINGS OF THE HEAD PICTURE
    input  logic [11:0]  head_stride,
    input  logic [27:0]  head_luma_base,
    input  logic [27:0]  head_luma_reference,
    input  logic [27:0]  head_chroma_base,
    input  logic [27:0]  head_chroma_reference,

    // REQUESTS
    input  logic         fetch_valid,
    output logic         fetch_ready,
    input  logic [3:0]   fetch_tag,
    input  logic [6:0]   fetch_col,
    input  logic [5:0]   fetch_row,
    input  logic [12:0]  fetch_qx,
    input  logic [11:0]  fetch_qy,
    input  logic         fetch_grey,

    // READ PORT
    output logic         fs_arvalid,
    input  logic         fs_arready,
    output logic [31:0]  fs_araddr,
    output logic [7:0]   fs_arlen,
    input  logic         fs_rvalid,
    output logic         fs_rready,
    input  logic [127:0] fs_rdata,
    input  logic [1:0]   fs_rresp,
    input  logic         fs_rlast,
    output logic         event_read_error,

    // ALIGNER DESCRIPTORS
    output logic         align_valid,
    input  logic         align_ready,
    output logic         align_grey,
    output logic [3:0]   align_luma_offset,
    output logic [3:0]   align_chroma_offset,
    output logic [2:0]   align_luma_x,
    output logic [2:0]   align_luma_y,
    output logic [2:0]   align_chroma_x,
    output logic [2:0]   align_chroma_y,

    // READ BEATS
    output logic         beat_valid,
    input  logic         beat_ready,
    output logic [127:0] beat_data,

    // WRITE DESCRIPTORS
    output logic         store_valid,
    input  logic         store_ready,
    output logic [3:0]   store_tag,
    output logic [6:0]   store_col,
    output logic [5:0]   store_row,
    output logic [11:0]  store_stride,
    output logic [27:0]  store_luma_address,    // 16-byte units
    output logic [27:0]  store_chroma_address
);

    localparam logic [3:0] LAST_STEP = 4'd9;
    localparam logic [4:0] LAST_LUMA_ROW = 5'd16;
    localparam logic [4:0] LAST_ROW = 5'd25;

    // REQUEST REGISTERS
    typedef enum logic [1:0] {
        SETUP_IDLE,
        SETUP_MULTIPLY,
        SETUP_SUM,
        SETUP_READY
    } setup_state_t;

    setup_state_t setup_state;
    setup_state_t setup_state_next;
    logic [3:0]   tag;
    logic [6:0]   col;
    logic [5:0]   row;
    logic [12:0]  qx;
    logic [2:0]   qy_fraction;
    logic         grey;
    logic [11:0]  stride;
    logic [9:0]   vertical_bits;    // luma row, most significant bit first
    logic [9:0]   row_bits;         // macroblock row, most significant bit first
    logic [3:0]   step;
    logic [21:0]  read_product;
    logic [20:0]  chroma_product;
    logic [17:0]  write_product;
    logic [21:0]  read_product_next;
    logic         handoff;

    // START PRODUCTS
    // The first row of each plane times the stride is built by shift and add,
    // one bit a cycle, while the previous macroblock is still being read.
    assign read_product_next = {read_product[20:0], 1'b0} + (vertical_bits[9] ? {10'd0, stride} : 22'd0);

    always_comb begin
        setup_state_next = setup_state;
        case (setup_state)
            SETUP_IDLE:     if (fetch_valid && fetch_ready) setup_state_next = SETUP_MULTIPLY;
            SETUP_MULTIPLY: if (step == LAST_STEP) setup_state_next = SETUP_SUM;
            SETUP_SUM:      setup_state_next = SETUP_READY;
            SETUP_READY:    if (handoff) setup_state_next = SETUP_IDLE;
            default:        setup_state_next = SETUP_IDLE;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_state <= SETUP_IDLE;
            fetch_ready <= 1'b0;
        end else begin
            setup_state <= setup_state_next;
            fetch_ready <= setup_state_next == SETUP_IDLE;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_valid && fetch_ready) begin
            tag <= fetch_tag;
            col <= fetch_col;
            row <= fetch_row;
            qx <= fetch_qx;
            qy_fraction <= fetch_qy[2:0];
            grey <= fetch_grey;
            stride <= head_stride;
            vertical_bits <= fetch_qy[11:2];
            row_bits <= {4'd0, fetch_row};
            step <= '0;
            read_product <= '0;
            write_product <= '0;
        end else if (setup_state == SETUP_MULTIPLY) begin
            vertical_bits <= {vertical_bits[8:0], 1'b0};
            row_bits <= {row_bits[8:0], 1'b0};
            step <= step + 4'd1;
            read_product <= read_product_next;
            write_product <= {write_product[16:0], 1'b0} + (row_bits[9] ? {6'd0, stride} : 18'd0);
            if (step == LAST_STEP - 4'd1) begin
                chroma_product <= read_product_next[20:0];
            end
        end
    end

    // ADDRESS SUMS
    logic [27:0] luma_read_address;
    logic [27:0] chroma_read_address;
    logic [27:0] luma_write_address;
    logic [27:0] chroma_write_address;

    always_ff @(posedge clk) begin
        if (setup_state == SETUP_SUM) begin
            luma_read_address <= head_luma_reference + {6'd0, read_product} + {21'd0, qx[12:6]};
            chroma_read_address <= head_chroma_reference + {7'd0, chroma_product} + {21'd0, qx[12:6]};
            luma_write_address <= head_luma_base + {6'd0, write_product, 4'd0} + {21'd0, col};
            chroma_write_address <= head_chroma_base + {7'd0, write_product, 3'd0} + {21'd0, col};
        end
    end

    // DESCRIPTOR QUEUES
    logic        align_in_ready;
    logic        store_in_ready;
    logic        send_free;
    logic [20:0] align_entry;
    logic [20:0] align_head;
    logic [84:0] store_entry;
    logic [84:0] store_head;

    assign handoff = (setup_state == SETUP_READY) && align_in_ready && store_in_ready && (grey || send_free);

    assign align_entry = {grey, qx[5:2], qx[5:3], 1'b0, qx[1:0], 1'b0, qy_fraction[1:0], 1'b0, qx[2:0], qy_fraction};
    assign store_entry = {tag, col, row, stride, luma_write_address, chroma_write_address};

    register_fifo #(
        .WIDTH (21),
        .DEPTH (2)
    ) align_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (handoff),
        .in_ready  (align_in_ready),
        .in_data   (align_entry),
        .out_valid (align_valid),
        .out_ready (align_ready),
        .out_data  (align_head)
    );

    assign {align_grey, align_luma_offset, align_chroma_offset, align_luma_x, align_luma_y, align_chroma_x, align_chroma_y} = align_head;

    register_fifo #(
        .WIDTH (85),
        .DEPTH (2)
    ) store_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (handoff),
        .in_ready  (store_in_ready),
        .in_data   (store_entry),
        .out_valid (store_valid),
        .out_ready (store_ready),
        .out_data  (store_head)
    );

    assign {store_tag, store_col, store_row, store_stride, store_luma_address, store_chroma_address} = store_head;

    // READ REQUESTS
    // Rows are credited, not beats. The split queue holds one entry per row
    // from its first address until its second beat is taken, so its sixteen
    // entries cap the outstanding reads at 32 beats.
    logic        send_active;
    logic [4:0]  send_row;
    logic        split_second;
    logic [27:0] row_address;
    logic [27:0] chroma_start;
    logic [11:0] send_stride;
    logic        split;
    logic        credit;
    logic        address_ready;
    logic        send_first;
    logic        send_second;
    logic        row_sent;
    logic [28:0] address_entry;
    logic [28:0] address_head;

    assign split = row_address[7:0] == 8'hFF;
    assign send_first = send_active && !split_second && credit && address_ready;
    assign send_second = send_active && split_second && address_ready;
    assign row_sent = (send_first && !split) || send_second;
    assign send_free = !send_active || (row_sent && send_row == LAST_ROW);

    assign address_entry = split_second ? {row_address + 28'd1, 1'b0} : {row_address, !split};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_active <= 1'b0;
            send_row <= '0;
            split_second <= 1'b0;
        end else begin
            if (handoff && !grey) begin
                send_active <= 1'b1;
            end else if (send_free) begin
                send_active <= 1'b0;
            end

            if (handoff && !grey) begin
                send_row <= '0;
            end else if (row_sent) begin
                send_row <= send_row + 5'd1;
            end

            if (send_first && split) begin
                split_second <= 1'b1;
            end else if (send_second) begin
                split_second <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (handoff && !grey) begin
            row_address <= luma_read_address;
            chroma_start <= chroma_read_address;
            send_stride <= stride;
        end else if (row_sent) begin
            row_address <= (send_row == LAST_LUMA_ROW) ? chroma_start : row_address + {16'd0, send_stride};
        end
    end

    // ADDRESS PINS
    logic [27:0] address_unit;
    logic        address_long;

    pipeline_register #(
        .WIDTH (29)
    ) address_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (send_first || send_second),
        .in_ready  (address_ready),
        .in_data   (address_entry),
        .out_valid (fs_arvalid),
        .out_ready (fs_arready),
        .out_data  (address_head)
    );

    assign {address_unit, address_long} = address_head;
    assign fs_araddr = {address_unit, 4'd0};
    assign fs_arlen = {7'd0, address_long};

    // DATA PINS
    logic [130:0] data_head;
    logic [1:0]   beat_response;
    logic         beat_last;

    pipeline_register #(
        .WIDTH (131)
    ) data_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (fs_rvalid),
        .in_ready  (fs_rready),
        .in_data   ({fs_rlast, fs_rresp, fs_rdata}),
        .out_valid (beat_valid),
        .out_ready (beat_ready),
        .out_data  (data_head)
    );

    assign {beat_last, beat_response, beat_data} = data_head;

    // BEAT CHECK
    logic beat_take;
    logic second_beat;
    logic split_head;
    logic split_valid;
    logic expected_last;

    assign beat_take = beat_valid && beat_ready;
    assign expected_last = second_beat || split_head;

    register_fifo #(
        .WIDTH (1),
        .DEPTH (16)
    ) split_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (send_first),
        .in_ready  (credit),
        .in_data   (split),
        .out_valid (split_valid),
        .out_ready (beat_take && second_beat),
        .out_data  (split_head)
    );

    // A beat with no row behind it is flagged as well.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_beat <= 1'b0;
            event_read_error <= 1'b0;
        end else begin
            if (beat_take) begin
                second_beat <= !second_beat;
            end
            event_read_error <= beat_take && (beat_response != 2'b00 || beat_last != expected_last || !split_valid);
        end
    end

endmodule
