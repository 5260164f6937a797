// Motion-field store with eight row-interleaved SRAM banks and their self-test collars.

module motion_field_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,

    input  logic [6:0]   head_pic_width,
    input  logic [11:0]  head_pic_size,

    input  logic         head_valid,
    input  logic [3:0]   head_tag,
    input  logic [11:0]  head_decoded,       // head macroblocks that tokens reported decoded

    input  logic         mf_valid,
    output logic         mf_ready,
    input  logic [47:0]  mf_data,

    input  logic [7:0]   bank_read,
    input  logic [71:0]  bank_address,       // bank b at bits 9b + 8 to 9b
    output logic [511:0] bank_data,          // bank b at bits 64b + 63 to 64b

    input  logic         wb_valid,
    output logic         wb_ready,
    input  logic [3:0]   wb_tag,
    input  logic [6:0]   wb_col,
    input  logic [5:0]   wb_row,
    input  logic [13:0]  wb_mvx,
    input  logic [11:0]  wb_mvy,

    output logic         entry_valid,
    input  logic         entry_ready,
    output logic [3:0]   entry_tag,
    output logic [6:0]   entry_col,
    output logic [5:0]   entry_row,
    output logic [13:0]  entry_mvx,
    output logic [11:0]  entry_mvy,
    output logic [3:0]   entry_dist,
    output logic         entry_intra,

    output logic         event_entry_discarded,

    input  logic [7:0]   bist_enable,
    input  logic [7:0]   bist_access,
    input  logic [7:0]   bist_write,
    input  logic [71:0]  bist_address,       // bank b at bits 9b + 8 to 9b
    input  logic [31:0]  bist_pattern,       // bank b at bits 4b + 3 to 4b
    input  logic [7:0]   bist_invert,
    output logic [7:0]   bist_fail,
    output logic         idle                // no bank access now or to come
);

    // SETTINGS
    // The head's width and size are sampled with the word. A taken entry
    // keeps its width for the division, since the head can move before the
    // division ends.
    logic [6:0]  pin_head_width;
    logic [11:0] picture_size;
    logic [6:0]  width;                      // of the working entry
    logic [8:0]  width_triple;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_head_width <= '0;
            picture_size   <= '0;
        end else begin
            pin_head_width <= head_pic_width;
            picture_size   <= head_pic_size;
        end
    end

    // PIN REGISTERS
    logic        pin_valid;
    logic [47:0] pin_data;
    logic        pin_head_valid;
    logic [3:0]  pin_head_tag;
    logic [11:0] pin_head_decoded;
    logic        taken;                      // pin_data holds the word taken at the last edge
    logic        taken_before;

    always_ff @(posedge clk) begin
        pin_data <= mf_data;
    end

    // The head is sampled with the word, so a taken entry is judged against
    // the head of its own transfer cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid      <= 1'b0;
            pin_head_valid <= 1'b0;
            pin_head_tag   <= '0;
            pin_head_decoded <= '0;
            taken          <= 1'b0;
            taken_before   <= 1'b0;
        end else begin
            pin_valid      <= mf_valid;
            pin_head_valid <= head_valid;
            pin_head_tag   <= head_tag;
            pin_head_decoded <= head_decoded;
            taken          <= mf_valid & mf_ready;
            taken_before   <= taken;
        end
    end

    // ENTRY FIELDS
    logic [13:0] pin_mvx;
    logic [11:0] pin_mvy;
    logic [3:0]  pin_dist;
    logic        pin_intra;
    logic [11:0] pin_macroblock;
    logic [3:0]  pin_tag;

    assign pin_mvx        = pin_data[13:0];
    assign pin_mvy        = pin_data[25:14];
    assign pin_dist       = pin_data[29:26];
    assign pin_intra      = pin_data[30];
    assign pin_macroblock = pin_data[43:32];
    assign pin_tag        = pin_data[47:44];

    // ACCEPTANCE RULE
    logic [3:0] pin_age;
    logic       pin_in_picture;
    logic       pin_current;
    logic       pin_waits;
    logic       accept;
    logic [11:0] own_taken;                  // entries kept for the present head

    assign pin_age        = pin_tag - pin_head_tag;
    assign pin_in_picture = pin_macroblock < picture_size;
    assign pin_current    = pin_head_valid & (pin_age == 4'd0) & pin_in_picture;
    // Entries come in picture order. An entry of another tag that comes while
    // the head has fewer entries than decoded macroblocks lies ahead of the
    // head's own and is old. Once the head has as many, it may be of a
    // picture still to come, so it waits, whatever its tag.
    assign pin_waits      = ~pin_head_valid
                          | ((pin_age != 4'd0) & (own_taken >= pin_head_decoded));

    // The rule is applied again to the taken word, because the head can move
    // between the decision and the transfer. A taken word that is not current
    // is discarded, even one that would now have to wait.
    assign accept = taken & pin_current;

    // Counted at the take, so that an entry still on its way to the map is
    // already in. The tracker drops head_valid for a cycle at every release,
    // which clears the count for the next head.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_taken <= '0;
        end else if (!pin_head_valid) begin
            own_taken <= '0;
        end else if (accept && own_taken != 12'hFFF) begin
            own_taken <= own_taken + 12'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_entry_discarded <= 1'b0;
        end else begin
            event_entry_discarded <= taken & ~pin_current;
        end
    end

    // OUTPUT CREDITS
    logic [1:0] map_used;
    logic [1:0] map_used_next;
    logic [1:0] write_used;
    logic [1:0] write_used_next;
    logic       map_release;
    logic       write_release;
    logic       credit;

    assign map_used_next   = map_used + 2'(accept) - 2'(map_release);
    assign write_used_next = write_used + 2'(accept) - 2'(write_release);
    assign credit          = (map_used_next < 2'd2) & (write_used_next < 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_used   <= '0;
            write_used <= '0;
        end else begin
            map_used   <= map_used_next;
            write_used <= write_used_next;
        end
    end

    // READY
    // mf_ready is raised for one cycle, and only for a word that already
    // waits at the pins, so the rule can be judged from the pin register.
    // Blocking the two cycles after a take gives the four-cycle spacing.
    logic ready_next;

    assign ready_next = pin_valid
                      & ~mf_ready
                      & ~taken
                      & ~taken_before
                      & ~pin_waits
                      & (credit | ~pin_current);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mf_ready <= 1'b0;
        end else begin
            mf_ready <= ready_next;
        end
    end

    // RECIPROCAL TABLE
    // Distance 0 is taken as 1.
    logic [14:0] reciprocal;

    always_comb begin
        case (pin_dist)
            4'd2:    reciprocal = 15'd8192;
            4'd3:    reciprocal = 15'd5461;
            4'd4:    reciprocal = 15'd4096;
            4'd5:    reciprocal = 15'd3277;
            4'd6:    reciprocal = 15'd2731;
            4'd7:    reciprocal = 15'd2341;
            4'd8:    reciprocal = 15'd2048;
            4'd9:    reciprocal = 15'd1820;
            4'd10:   reciprocal = 15'd1638;
            4'd11:   reciprocal = 15'd1489;
            4'd12:   reciprocal = 15'd1365;
            4'd13:   reciprocal = 15'd1260;
            4'd14:   reciprocal = 15'd1170;
            4'd15:   reciprocal = 15'd1092;
            default: reciprocal = 15'd16384;
        endcase
    end

    // WORKING ENTRY
    logic [3:0]  work_tag;
    logic [13:0] work_mvx;
    logic [11:0] work_mvy;
    logic [3:0]  work_dist;                  // 1 to 15
    logic        work_intra;
    logic [14:0] work_reciprocal;
    logic [4:1]  step;                       // one-hot, cycles after the take
    logic        work_clock;

    clock_gate work_gate (
        .clk       (clk),
        .enable    (accept || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (work_clock)
    );

    always_ff @(posedge work_clock) begin
        if (accept) begin
            work_tag        <= pin_tag;
            work_mvx        <= pin_mvx;
            work_mvy        <= pin_mvy;
            work_dist       <= (pin_dist == 4'd0) ? 4'd1 : pin_dist;
            work_intra      <= pin_intra;
            work_reciprocal <= reciprocal;
            width           <= pin_head_width;
            width_triple    <= 9'(pin_head_width) + 9'({pin_head_width, 1'b0});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else begin
            step <= {step[3:1], accept};
        end
    end

    // MACROBLOCK TO COLUMN AND ROW
    // Radix-4 division by the picture width, one quotient digit per cycle.
    logic [11:0] remainder;
    logic [5:0]  quotient;
    logic [12:0] divisor_single;
    logic [12:0] divisor_double;
    logic [12:0] divisor_triple;
    logic [12:0] difference_single;
    logic [12:0] difference_double;
    logic [12:0] difference_triple;

    always_comb begin
        if (step[1]) begin
            divisor_single = 13'(width) << 4;
            divisor_triple = 13'(width_triple) << 4;
        end else if (step[2]) begin
            divisor_single = 13'(width) << 2;
            divisor_triple = 13'(width_triple) << 2;
        end else begin
            divisor_single = 13'(width);
            divisor_triple = 13'(width_triple);
        end
        divisor_double    = divisor_single << 1;
        difference_single = {1'b0, remainder} - divisor_single;
        difference_double = {1'b0, remainder} - divisor_double;
        difference_triple = {1'b0, remainder} - divisor_triple;
    end

    logic        divide_clock;

    clock_gate divide_gate (
        .clk       (clk),
        .enable    (accept || (|step[3:1]) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (divide_clock)
    );

    always_ff @(posedge divide_clock) begin
        if (accept) begin
            remainder <= pin_macroblock;
            quotient  <= '0;
        end else if (|step[3:1]) begin
            if (!difference_triple[12]) begin
                remainder <= difference_triple[11:0];
                quotient  <= {quotient[3:0], 2'd3};
            end else if (!difference_double[12]) begin
                remainder <= difference_double[11:0];
                quotient  <= {quotient[3:0], 2'd2};
            end else if (!difference_single[12]) begin
                remainder <= difference_single[11:0];
                quotient  <= {quotient[3:0], 2'd1};
            end else begin
                quotient  <= {quotient[3:0], 2'd0};
            end
        end
    end

    // VECTOR NORMALIZATION
    // v' = (v R[d] + 8192) >>> 14 with R[d] = floor(16384 / d + 1/2). The
    // product is split by nibbles of R[d] over two stages to fit the cycle.
    logic signed [18:0] partial_x [4];
    logic signed [16:0] partial_y [4];
    logic signed [28:0] sum_x;
    logic signed [26:0] sum_y;
    logic [13:0]        scaled_mvx;
    logic [11:0]        scaled_mvy;
    logic               partial_clock;
    logic               scaled_clock;

    clock_gate partial_gate (
        .clk       (clk),
        .enable    (step[1] || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (partial_clock)
    );

    always_ff @(posedge partial_clock) begin
        if (step[1]) begin
            for (int k = 0; k < 4; k++) begin
                partial_x[k] <= signed'(work_mvx) * signed'({1'b0, 4'(work_reciprocal >> (4 * k))});
                partial_y[k] <= signed'(work_mvy) * signed'({1'b0, 4'(work_reciprocal >> (4 * k))});
            end
        end
    end

    assign sum_x = 29'(partial_x[0])
                 + (29'(partial_x[1]) <<< 4)
                 + (29'(partial_x[2]) <<< 8)
                 + (29'(partial_x[3]) <<< 12)
                 + 29'sd8192;
    assign sum_y = 27'(partial_y[0])
                 + (27'(partial_y[1]) <<< 4)
                 + (27'(partial_y[2]) <<< 8)
                 + (27'(partial_y[3]) <<< 12)
                 + 27'sd8192;

    clock_gate scaled_gate (
        .clk       (clk),
        .enable    (step[2] || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (scaled_clock)
    );

    always_ff @(posedge scaled_clock) begin
        if (step[2]) begin
            scaled_mvx <= sum_x[27:14];
            scaled_mvy <= sum_y[25:14];
        end
    end

    // ENTRY TO THE MAP
    logic [47:0] map_word;
    logic [47:0] map_out;
    logic        map_in_ready;

    assign map_word = {work_tag, remainder[6:0], quotient, work_mvx, work_mvy, work_dist, work_intra};

    // Both queues hold two entries and an entry is taken only with a credit
    // in each, so their in_ready is never low when an entry arrives.
    pipeline_register #(
        .WIDTH (48)
    ) u_map_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (step[4]),
        .in_ready  (map_in_ready),
        .in_data   (map_word),
        .out_valid (entry_valid),
        .out_ready (entry_ready),
        .out_data  (map_out)
    );

    assign {entry_tag, entry_col, entry_row, entry_mvx, entry_mvy, entry_dist, entry_intra} = map_out;
    assign map_release = entry_valid & entry_ready;

    // ENTRY TO ITS BANK
    // Bank row mod 8, word 256 (tag mod 2) + 40 (row div 8) + (col div 2).
    logic [7:0]  entry_offset;
    logic [43:0] write_word;                 // the concealed flag is added on the way out
    logic [43:0] queue_write;
    logic        queue_valid;
    logic        queue_ready;
    logic        write_in_ready;

    assign entry_offset = 8'(quotient[5:3]) * 8'd40 + 8'(remainder[6:1]);
    assign write_word   = {quotient[2:0], work_tag[0], entry_offset, remainder[0],
                           work_intra, work_dist, scaled_mvy, scaled_mvx};

    pipeline_register #(
        .WIDTH (44)
    ) u_write_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (step[4]),
        .in_ready  (write_in_ready),
        .in_data   (write_word),
        .out_valid (queue_valid),
        .out_ready (queue_ready),
        .out_data  (queue_write)
    );

    assign write_release = queue_valid & queue_ready;

    // WRITE-BACK HOLD
    logic        held_valid;
    logic [12:0] held_place;                 // bank, word address, odd column
    logic [13:0] held_mvx;
    logic [11:0] held_mvy;
    logic [44:0] held_write;
    logic        held_release;
    logic        held_valid_next;
    logic [7:0]  wb_offset;

    assign wb_offset       = 8'(wb_row[5:3]) * 8'd40 + 8'(wb_col[6:1]);
    assign held_valid_next = (held_valid & ~held_release) | (wb_valid & wb_ready);

    logic        held_clock;

    clock_gate held_gate (
        .clk       (clk),
        .enable    ((wb_valid & wb_ready) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (held_clock)
    );

    always_ff @(posedge held_clock) begin
        if (wb_valid & wb_ready) begin
            held_place <= {wb_row[2:0], wb_tag[0], wb_offset, wb_col[0]};
            held_mvx   <= wb_mvx;
            held_mvy   <= wb_mvy;
        end
    end

    // Concealed flag set, not intra, distance 1.
    assign held_write = {held_place, 1'b1, 1'b0, 4'd1, held_mvy, held_mvx};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            wb_ready   <= 1'b0;
        end else begin
            held_valid <= held_valid_next;
            wb_ready   <= ~held_valid_next;
        end
    end

    // WRITE SELECTION
    // Decoded entries go first. A write goes only to a bank that the
    // extrapolator does not read in the same cycle.
    logic [44:0] write_selected;
    logic [2:0]  write_bank;
    logic [8:0]  write_address;
    logic        write_odd;
    logic [31:0] write_entry;
    logic        write_pending;
    logic        write_granted;
    logic [7:0]  write_hit;

    assign write_selected = queue_valid ? {queue_write[43:31], 1'b0, queue_write[30:0]} : held_write;
    assign {write_bank, write_address, write_odd, write_entry} = write_selected;
    assign write_pending  = queue_valid | held_valid;
    assign write_granted  = write_pending & ~bank_read[write_bank];
    assign queue_ready    = queue_valid & ~bank_read[write_bank];
    assign held_release   = ~queue_valid & held_valid & ~bank_read[write_bank];

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            write_hit[b] = write_granted & (write_bank == 3'(b));
        end
    end

    // BANK INPUT REGISTERS
    logic [7:0]  port_enable;
    logic [7:0]  port_write;
    logic [7:0]  port_mask_low;
    logic [7:0]  port_mask_high;
    logic [8:0]  port_address [8];
    logic [31:0] port_entry [8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable <= '0;
            port_write  <= '0;
        end else begin
            port_enable <= bank_read | write_hit;
            port_write  <= write_hit;
        end
    end

    logic        port_clock;

    clock_gate port_gate (
        .clk       (clk),
        .enable    ((|bank_read) || (|write_hit) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (port_clock)
    );

    always_ff @(posedge port_clock) begin
        for (int b = 0; b < 8; b++) begin
            if (bank_read[b]) begin
                port_address[b] <= bank_address[9 * b +: 9];
            end else if (write_hit[b]) begin
                port_address[b] <= write_address;
            end
            if (write_hit[b]) begin
                port_entry[b]     <= write_entry;
                port_mask_low[b]  <= ~write_odd;
                port_mask_high[b] <= write_odd;
            end
        end
    end

    // BANKS
    // Each entry bit drives both halves of the data input and each half of
    // the mask comes from one register, so hold padding lands on few nets.
    logic [63:0] macro_data [8];
    logic [63:0] macro_mask [8];
    logic [63:0] macro_read [8];

    // SELF-TEST COLLARS
    // Each collar sits beside its bank and drives the bank's self-test port.
    // It compares the bank's read-data register, which loads on test reads
    // too, and in the ten bit positions of each word that no unit reads
    // (bits 31 and 29 to 26 of each entry) registers of its own, which load
    // only in a test, so that those bits cost no power in functional reads.
    localparam logic [63:0] UNREAD_BITS = 64'hBC00_0000_BC00_0000;

    logic [63:0] unread_data [8];
    logic [63:0] compare_word [8];
    logic        unread_clock;

    logic [7:0]  collar_enable;
    logic [7:0]  collar_memory_enable;
    logic [7:0]  collar_write_enable;
    logic [7:0]  collar_read_enable;
    logic [8:0]  collar_address [8];
    logic [63:0] collar_write_data [8];
    logic [63:0] collar_write_mask [8];

    for (genvar b = 0; b < 8; b++) begin : g_collar
        bist_collar #(
            .WIDTH         (64),
            .ADDRESS_WIDTH (9)
        ) u_collar (
            .clk                 (clk),
            .rst_n               (rst_n),
            .scan_en             (scan_en),
            .enable              (bist_enable[b]),
            .access              (bist_access[b]),
            .write               (bist_write[b]),
            .address             (bist_address[9 * b +: 9]),
            .pattern             (bist_pattern[4 * b +: 4]),
            .invert              (bist_invert[b]),
            .macro_enable        (collar_enable[b]),
            .macro_memory_enable (collar_memory_enable[b]),
            .macro_write_enable  (collar_write_enable[b]),
            .macro_read_enable   (collar_read_enable[b]),
            .macro_address       (collar_address[b]),
            .macro_write_data    (collar_write_data[b]),
            .macro_write_mask    (collar_write_mask[b]),
            .read_word           (compare_word[b]),
            .fail                (bist_fail[b])
        );
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            macro_data[b] = {port_entry[b], port_entry[b]};
            macro_mask[b] = {{32{port_mask_high[b]}}, {32{port_mask_low[b]}}};
        end
    end

    sram_512x64 u_bank0 (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (port_enable[0]),
        .write              (port_write[0]),
        .address            (port_address[0]),
        .write_data         (macro_data[0]),
        .write_mask         (macro_mask[0]),
        .read_data          (macro_read[0]),
        .bist_enable        (collar_enable[0]),
        .bist_memory_enable (collar_memory_enable[0]),
        .bist_write_enable  (collar_write_enable[0]),
        .bist_read_enable   (collar_read_enable[0]),
        .bist_address       (collar_address[0]),
        .bist_write_data    (collar_write_data[0]),
        .bist_write_mask    (collar_write_mask[0])
    );

    sram_512x64 u_bank1 (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (port_enable[1]),
        .write              (port_write[1]),
        .address            (port_address[1]),
        .write_data         (macro_data[1]),
        .write_mask         (macro_mask[1]),
        .read_data          (macro_read[1]),
        .bist_enable        (collar_enable[1]),
        .bist_memory_enable (collar_memory_enable[1]),
        .bist_write_enable  (collar_write_enable[1]),
        .bist_read_enable   (collar_read_enable[1]),
        .bist_address       (collar_address[1]),
        .bist_write_data    (collar_write_data[1]),
        .bist_write_mask    (collar_write_mask[1])
    );

    sram_512x64 u_bank2 (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (port_enable[2]),
        .write              (port_write[2]),
        .address            (port_address[2]),
        .write_data         (macro_data[2]),
        .write_mask         (macro_mask[2]),
        .read_data          (macro_read[2]),
        .bist_enable        (collar_enable[2]),
        .bist_memory_enable (collar_memory_enable[2]),
        .bist_write_enable  (collar_write_enable[2]),
        .bist_read_enable   (collar_read_enable[2]),
        .bist_address       (collar_address[2]),
        .bist_write_data    (collar_write_data[2]),
        .bist_write_mask    (collar_write_mask[2])
    );

    sram_512x64 u_bank3 (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (port_enable[3]),
        .write              (port_write[3]),
        .address            (port_address[3]),
        .write_data         (macro_data[3]),
        .write_mask         (macro_mask[3]),
        .read_data          (macro_read[3]),
        .bist_enable        (collar_enable[3]),
        .bist_memory_enable (collar_memory_enable[3]),
        .bist_write_enable  (collar_write_enable[3]),
        .bist_read_enable   (collar_read_enable[3]),
        .bist_address       (collar_address[3]),
        .bist_write_data    (collar_write_data[3]),
        .bist_write_mask    (collar_write_mask[3])
    );

    sram_512x64 u_bank4 (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (port_enable[4]),
        .write              (port_write[4]),
        .address            (port_address[4]),
        .write_data         (macro_data[4]),
        .write_mask         (macro_mask[4]),
        .read_data          (macro_read[4]),
        .bist_enable        (collar_enable[4]),
        .bist_memory_enable (collar_memory_enable[4]),
        .bist_write_enable  (collar_write_enable[4]),
        .bist_read_enable   (collar_read_enable[4]),
        .bist_address       (collar_address[4]),
        .bist_write_data    (collar_write_data[4]),
        .bist_write_mask    (collar_write_mask[4])
    );

    sram_512x64 u_bank5 (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (port_enable[5]),
        .write              (port_write[5]),
        .address            (port_address[5]),
        .write_data         (macro_data[5]),
        .write_mask         (macro_mask[5]),
        .read_data          (macro_read[5]),
        .bist_enable        (collar_enable[5]),
        .bist_memory_enable (collar_memory_enable[5]),
        .bist_write_enable  (collar_write_enable[5]),
        .bist_read_enable   (collar_read_enable[5]),
        .bist_address       (collar_address[5]),
        .bist_write_data    (collar_write_data[5]),
        .bist_write_mask    (collar_write_mask[5])
    );

    sram_512x64 u_bank6 (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (port_enable[6]),
        .write              (port_write[6]),
        .address            (port_address[6]),
        .write_data         (macro_data[6]),
        .write_mask         (macro_mask[6]),
        .read_data          (macro_read[6]),
        .bist_enable        (collar_enable[6]),
        .bist_memory_enable (collar_memory_enable[6]),
        .bist_write_enable  (collar_write_enable[6]),
        .bist_read_enable   (collar_read_enable[6]),
        .bist_address       (collar_address[6]),
        .bist_write_data    (collar_write_data[6]),
        .bist_write_mask    (collar_write_mask[6])
    );

    sram_512x64 u_bank7 (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (port_enable[7]),
        .write              (port_write[7]),
        .address            (port_address[7]),
        .write_data         (macro_data[7]),
        .write_mask         (macro_mask[7]),
        .read_data          (macro_read[7]),
        .bist_enable        (collar_enable[7]),
        .bist_memory_enable (collar_memory_enable[7]),
        .bist_write_enable  (collar_write_enable[7]),
        .bist_read_enable   (collar_read_enable[7]),
        .bist_address       (collar_address[7]),
        .bist_write_data    (collar_write_data[7]),
        .bist_write_mask    (collar_write_mask[7])
    );

    // BANK OUTPUT REGISTERS
    // While A_BIST_EN is high the word loads in every cycle, so each test
    // read reaches the collar's comparison. A word that the function never reads
    // has its register only for that comparison.
    logic [7:0] read_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= '0;
        end else begin
            read_done <= port_enable & ~port_write;
        end
    end

    logic       bank_clock;

    clock_gate bank_gate (
        .clk       (clk),
        .enable    ((|read_done) || (|collar_enable) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
        for (int b = 0; b < 8; b++) begin
            if (read_done[b] || collar_enable[b]) begin
                bank_data[64 * b +: 64] <= macro_read[b];
            end
        end
    end

    clock_gate unread_gate (
        .clk       (clk),
        .enable    ((|collar_enable) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (unread_clock)
    );

    always_ff @(posedge unread_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 8; b++) begin
                unread_data[b] <= '0;
            end
        end else begin
            for (int b = 0; b < 8; b++) begin
                if (collar_enable[b]) begin
                    unread_data[b] <= macro_read[b] & UNREAD_BITS;
                end
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            compare_word[b] = (bank_data[64 * b +: 64] & ~UNREAD_BITS) | unread_data[b];
        end
    end

    // IDLE
    // The self-test waits for this before it takes the banks, so that no
    // entry, write-back or read still on its way meets A_BIST_EN changing.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= ~mf_ready
                  & ~taken
                  & ~(|step)
                  & ~write_pending
                  & ~wb_valid
                  & ~(|bank_read)
                  & ~(|port_enable);
        end
    end

endmodule
