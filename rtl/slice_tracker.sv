// Link tokens, missing ranges, scheduling and row deadlines of the two pictures in flight.
module slice_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LINK TOKENS
  input  logic        tok_valid,
  output logic        tok_ready,
  input  logic [47:0] tok_data,

  // SETTINGS
  input  logic        reg_enable,
  input  logic [6:0]  reg_pic_width,
  input  logic [5:0]  reg_pic_height,
  input  logic [11:0] reg_stride,
  input  logic [111:0] reg_luma_base,
  input  logic [111:0] reg_chroma_base,
  input  logic [23:0] reg_display_delay,
  input  logic [19:0] reg_row_time,
  input  logic [19:0] reg_lead,

  // SCHEDULED MACROBLOCKS
  output logic        sched_valid,
  input  logic        sched_ready,
  output logic [3:0]  sched_tag,
  output logic [6:0]  sched_col,
  output logic [5:0]  sched_row,
  output logic        sched_first,

  // HEAD PICTURE
  output logic        head_valid,
  output logic [3:0]  head_tag,
  output logic        head_first,
  output logic [11:0] head_decoded,       // macroblocks below the frontier that are not missing
  output logic        head_start,
  output logic        head_complete,
  output logic [11:0] head_concealed,
  output logic [3:0]  head_flags,
  input  logic        released,           // release token taken

  // SETTINGS OF THE HEAD PICTURE
  output logic [6:0]  head_pic_width,
  output logic [5:0]  head_pic_height,
  output logic [11:0] head_pic_size,
  output logic [11:0] head_stride,
  output logic [27:0] head_luma_base,     // own frame buffer
  output logic [27:0] head_luma_reference,
  output logic [27:0] head_chroma_base,
  output logic [27:0] head_chroma_reference,

  // DISPLAY, MAP AND DATAPATH
  input  logic        display_start,
  input  logic [3:0]  display_start_tag,
  input  logic        mark_done,
  input  logic [5:0]  mark_done_row,
  input  logic        event_read_error,
  input  logic        event_write_error,

  // EVENTS AND STATUS
  output logic        event_token_dropped,
  output logic        event_tag_error,
  output logic        event_format_error,
  output logic        event_late_conceal,
  output logic        event_concealed,
  output logic        event_deadline_row,
  output logic [15:0] status
);

  localparam int RANGES = 32;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DISCARD,
    STATE_CLOSE,
    STATE_OPEN,
    STATE_PROCESS
  } state_type;

  // INPUT STAGE
  // A token is examined in the pin register before it is taken, and tok_ready pulses only once the token has been applied. A token that must wait is therefore never taken.
  logic        pin_valid;
  logic        token_stale;
  logic        token_valid;
  logic        token_take;
  logic [47:0] token;
  logic [11:0] token_first;
  logic [11:0] token_last;
  logic [1:0]  token_kind;
  logic [3:0]  token_tag;
  logic        token_reserved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid   <= 1'b0;
      tok_ready   <= 1'b0;
      token_stale <= 1'b0;
    end else begin
      pin_valid   <= tok_valid;
      tok_ready   <= token_take;
      token_stale <= tok_ready;
    end
  end

  always_ff @(posedge clk) begin
    token <= tok_data;
  end

  // The pin register still holds the taken token in the cycle after the handshake.
  assign token_valid = pin_valid && !tok_ready && !token_stale;

  assign token_first    = token[11:0];
  assign token_last     = token[23:12];
  assign token_kind     = token[25:24];
  assign token_tag      = token[31:28];
  assign token_reserved = (|token[27:26]) || (|token[47:32]);

  // PICTURE SIZE AND TIME
  logic [11:0] setting_size;
  logic [31:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setting_size <= '0;
      cycle_count  <= '0;
    end else begin
      setting_size <= 12'({5'd0, reg_pic_width} * {6'd0, reg_pic_height});
      cycle_count  <= cycle_count + 32'd1;
    end
  end

  // Width and height are registered beside the size, so that a picture opens with all three from one cycle.
  logic [6:0]  setting_width;
  logic [5:0]  setting_height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setting_width  <= '0;
      setting_height <= '0;
    end else begin
      setting_width  <= reg_pic_width;
      setting_height <= reg_pic_height;
    end
  end

  // SLOT STATE
  logic [1:0]  slot_valid;
  logic [1:0]  slot_open;
  logic [1:0]  slot_first;
  logic [1:0]  slot_late;
  logic [1:0]  slot_dropped;
  logic [1:0]  slot_bus_error;
  logic [1:0]  slot_start_known;
  logic [3:0]  slot_tag           [2];
  logic [11:0] slot_frontier      [2];
  logic [11:0] slot_size          [2];
  logic [6:0]  slot_width         [2];
  logic [5:0]  slot_height        [2];
  logic [23:0] slot_display_delay [2];
  logic [19:0] slot_row_time      [2];
  logic [19:0] slot_lead          [2];
  logic [11:0] slot_missing       [2];
  logic [11:0] slot_concealed     [2];
  logic [31:0] slot_start_time    [2];

  logic        started;
  logic        open_slot;
  logic        head_slot;
  logic [3:0]  last_tag;

  // RANGE QUEUE STATE
  logic [4:0]  read_pointer       [2];
  logic [4:0]  write_pointer      [2];
  logic [5:0]  range_count        [2];
  logic [11:0] last_end           [2];
  logic [11:0] queue_head_start   [2];
  logic [11:0] queue_head_end     [2];

  // OPEN PICTURE VIEW
  logic        open_valid;
  logic [11:0] open_frontier;
  logic [11:0] open_size;
  logic        open_mergeable;
  logic        open_room;
  logic [1:0]  pop_now;

  assign open_valid    = slot_open[open_slot];
  assign open_frontier = slot_frontier[open_slot];
  assign open_size     = slot_size[open_slot];

  // A range can extend the queue tail only if the scheduler is not taking that same entry now.
  assign open_mergeable = range_count[open_slot] != 6'd0
                       && open_frontier == last_end[open_slot] + 12'd1
                       && !(pop_now[open_slot] && range_count[open_slot] == 6'd1);

  assign open_room = open_mergeable || range_count[open_slot] < 6'(RANGES);

  // TOKEN CLASSIFICATION
  logic [3:0]  tag_distance;
  logic [11:0] check_size;
  logic        format_error;
  logic [1:0]  tag_match;
  state_type   classify_state;
  logic        classify_first;
  logic        classify_tag_error;
  logic        classify_format;
  logic        classify_flag;
  logic        classify_flag_slot;

  assign tag_distance = token_tag - last_tag;
  assign check_size   = (tag_distance == 4'd0 && open_valid) ? open_size : setting_size;

  assign format_error = token_kind == 2'd3
                     || token_reserved
                     || (token_kind != 2'd2 && (token_first > token_last || token_last >= check_size));

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      tag_match[k] = slot_valid[k] && slot_tag[k] == token_tag;
    end
  end

  always_comb begin
    classify_state     = STATE_DISCARD;
    classify_first     = 1'b0;
    classify_tag_error = 1'b0;
    classify_format    = 1'b0;
    classify_flag      = 1'b0;
    classify_flag_slot = tag_match[1];

    if (!reg_enable) begin
      classify_state = STATE_DISCARD;
    end else if (format_error) begin
      classify_format = 1'b1;
    end else if (!started) begin
      if (token_kind != 2'd2 && token_first == 12'd0) begin
        classify_state = STATE_OPEN;
        classify_first = 1'b1;
      end
    end else if (tag_distance == 4'd0) begin
      if (open_valid) begin
        classify_state = STATE_PROCESS;
      end else begin
        classify_flag = |tag_match;
      end
    end else if (tag_distance == 4'd1) begin
      classify_state = STATE_CLOSE;
    end else if (tag_distance >= 4'd12) begin
      classify_flag = |tag_match;
    end else begin
      classify_state     = STATE_CLOSE;
      classify_first     = 1'b1;
      classify_tag_error = 1'b1;
    end
  end

  // TOKEN STATE MACHINE
  state_type   state;
  logic        action_first;
  logic        action_tag_error;
  logic        discard_format;
  logic        discard_flag;
  logic        discard_flag_slot;

  logic        declaration_request;
  logic [11:0] declaration_row_end;

  logic        add_now;
  logic [11:0] add_end;
  logic        frontier_write;
  logic [11:0] frontier_value;
  logic        close_now;
  logic        open_now;
  logic        open_index;
  logic        free_slot;
  logic        declare_now;
  logic        drop_now;
  logic        format_now;
  logic        tag_error_now;
  logic        flag_now;
  logic        flag_slot;
  state_type   next_state;

  assign free_slot  = !slot_valid[head_slot] || !slot_valid[!head_slot];
  assign open_index = slot_valid[head_slot] ? !head_slot : head_slot;

  logic open_oversize;

  assign open_oversize = token_kind != 2'd2 && token_last >= setting_size;

  always_comb begin
    next_state     = state;
    token_take     = 1'b0;
    add_now        = 1'b0;
    add_end        = '0;
    frontier_write = 1'b0;
    frontier_value = '0;
    close_now      = 1'b0;
    open_now       = 1'b0;
    declare_now    = 1'b0;
    drop_now       = 1'b0;
    format_now     = 1'b0;
    tag_error_now  = 1'b0;
    flag_now       = 1'b0;
    flag_slot      = open_slot;

    case (state)
      STATE_IDLE: begin
        if (declaration_request) begin
          if (open_room) begin
            add_now        = 1'b1;
            add_end        = declaration_row_end - 12'd1;
            frontier_write = 1'b1;
            frontier_value = declaration_row_end;
            declare_now    = 1'b1;
          end
        end else if (token_valid) begin
          next_state = classify_state;
        end
      end

      STATE_DISCARD: begin
        drop_now   = !discard_format;
        format_now = discard_format;
        flag_now   = discard_flag;
        flag_slot  = discard_flag_slot;
        token_take = 1'b1;
        next_state = STATE_IDLE;
      end

      STATE_CLOSE: begin
        if (!open_valid) begin
          tag_error_now = action_tag_error;
          next_state    = STATE_OPEN;
        end else if (open_frontier >= open_size || open_room) begin
          add_now        = open_frontier < open_size;
          add_end        = open_size - 12'd1;
          frontier_write = 1'b1;
          frontier_value = open_size;
          close_now      = 1'b1;
          tag_error_now  = action_tag_error;
          next_state     = STATE_OPEN;
        end
      end

      // A token that waited for a slot was checked against the size before
      // its picture opened, so it is checked again against the size that the
      // picture opens with. Found malformed now, it opens nothing.
      STATE_OPEN: begin
        if (free_slot && open_oversize) begin
          format_now = 1'b1;
          token_take = 1'b1;
          next_state = STATE_IDLE;
        end else if (free_slot) begin
          open_now   = 1'b1;
          next_state = STATE_PROCESS;
        end
      end

      default: begin
        if (token_kind == 2'd2) begin
          if (open_frontier >= open_size || open_room) begin
            add_now        = open_frontier < open_size;
            add_end        = open_size - 12'd1;
            frontier_write = 1'b1;
            frontier_value = open_size;
            close_now      = 1'b1;
            token_take     = 1'b1;
            next_state     = STATE_IDLE;
          end
        end else if (token_last < open_frontier) begin
          drop_now   = 1'b1;
          flag_now   = 1'b1;
          token_take = 1'b1;
          next_state = STATE_IDLE;
        end else if ((token_kind == 2'd0 && token_first <= open_frontier) || open_room) begin
          add_now        = token_kind == 2'd1 || token_first > open_frontier;
          add_end        = (token_kind == 2'd1) ? token_last : token_first - 12'd1;
          frontier_write = 1'b1;
          frontier_value = token_last + 12'd1;
          drop_now       = token_first < open_frontier;
          flag_now       = token_first < open_frontier;
          token_take     = 1'b1;
          next_state     = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= STATE_IDLE;
      action_first      <= 1'b0;
      action_tag_error  <= 1'b0;
      discard_format    <= 1'b0;
      discard_flag      <= 1'b0;
      discard_flag_slot <= 1'b0;
    end else begin
      state <= next_state;

      if (state == STATE_IDLE) begin
        action_first      <= classify_first;
        action_tag_error  <= classify_tag_error;
        discard_format    <= classify_format;
        discard_flag      <= classify_flag;
        discard_flag_slot <= classify_flag_slot;
      end
    end
  end

  // HEAD AND OPEN SLOT POINTERS
  logic release_now;
  logic becomes_head;
  logic becomes_head_delayed;

  assign release_now = released && slot_valid[head_slot];

  always_comb begin
    becomes_head = 1'b0;

    if (release_now) begin
      becomes_head = slot_valid[!head_slot] || (open_now && open_index == !head_slot);
    end else if (open_now && !slot_valid[head_slot]) begin
      becomes_head = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started              <= 1'b0;
      open_slot            <= 1'b0;
      head_slot            <= 1'b0;
      last_tag             <= '0;
      becomes_head_delayed <= 1'b0;
    end else begin
      becomes_head_delayed <= becomes_head;

      if (release_now) begin
        head_slot <= !head_slot;
      end

      if (open_now) begin
        started   <= 1'b1;
        open_slot <= open_index;
        last_tag  <= token_tag;
      end
    end
  end

  // SLOT UPDATE
  logic [1:0]  pulse_valid;
  logic [3:0]  pulse_tag  [2];
  logic [31:0] pulse_time [2];
  logic [11:0] add_length;
  logic        late_now;
  logic [1:0]  append_now;
  logic [1:0]  merge_now;

  assign add_length = add_end - open_frontier + 12'd1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      append_now[k] = add_now && open_slot == 1'(k) && !open_mergeable;
      merge_now[k]  = add_now && open_slot == 1'(k) && open_mergeable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid       <= '0;
      slot_open        <= '0;
      slot_first       <= '0;
      slot_late        <= '0;
      slot_dropped     <= '0;
      slot_bus_error   <= '0;
      slot_start_known <= '0;
      for (int k = 0; k < 2; k++) begin
        slot_tag[k]           <= '0;
        slot_frontier[k]      <= '0;
        slot_size[k]          <= '0;
        slot_width[k]         <= '0;
        slot_height[k]        <= '0;
        slot_display_delay[k] <= '0;
        slot_row_time[k]      <= '0;
        slot_lead[k]          <= '0;
        slot_missing[k]       <= '0;
        slot_concealed[k]     <= '0;
        slot_start_time[k]    <= '0;
        read_pointer[k]       <= '0;
        write_pointer[k]      <= '0;
        range_count[k]        <= '0;
        last_end[k]           <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (open_now && open_index == 1'(k)) begin
          slot_valid[k]         <= 1'b1;
          slot_open[k]          <= 1'b1;
          slot_first[k]         <= action_first;
          slot_late[k]          <= 1'b0;
          slot_dropped[k]       <= 1'b0;
          slot_bus_error[k]     <= 1'b0;
          slot_start_known[k]   <= 1'b0;
          slot_tag[k]           <= token_tag;
          slot_frontier[k]      <= '0;
          slot_size[k]          <= setting_size;
          slot_width[k]         <= setting_width;
          slot_height[k]        <= setting_height;
          slot_display_delay[k] <= reg_display_delay;
          slot_row_time[k]      <= reg_row_time;
          slot_lead[k]          <= reg_lead;
          slot_missing[k]       <= '0;
          slot_concealed[k]     <= '0;
          read_pointer[k]       <= '0;
          write_pointer[k]      <= '0;
          range_count[k]        <= '0;
        end else begin
          // Release and close
          if (release_now && head_slot == 1'(k)) begin
            slot_valid[k] <= 1'b0;
            slot_open[k]  <= 1'b0;
          end

          if (close_now && open_slot == 1'(k)) begin
            slot_open[k] <= 1'b0;
          end

          // Frontier and missing count
          if (frontier_write && open_slot == 1'(k)) begin
            slot_frontier[k] <= frontier_value;
          end

          if (add_now && open_slot == 1'(k)) begin
            slot_missing[k] <= slot_missing[k] + add_length;
            last_end[k]     <= add_end;
          end

          // Range queue pointers
          if (append_now[k]) begin
            write_pointer[k] <= write_pointer[k] + 5'd1;
          end

          if (pop_now[k]) begin
            read_pointer[k] <= read_pointer[k] + 5'd1;
          end

          range_count[k] <= range_count[k] + 6'(append_now[k]) - 6'(pop_now[k]);

          // Concealment and flags
          if (mark_done && head_slot == 1'(k) && slot_valid[k]) begin
            slot_concealed[k] <= slot_concealed[k] + 12'd1;
          end

          if (late_now && head_slot == 1'(k)) begin
            slot_late[k] <= 1'b1;
          end

          if (flag_now && flag_slot == 1'(k)) begin
            slot_dropped[k] <= 1'b1;
          end

          if ((event_read_error || event_write_error) && head_slot == 1'(k) && slot_valid[k]) begin
            slot_bus_error[k] <= 1'b1;
          end

          // Display start lookup
          if (slot_valid[k] && !slot_start_known[k]) begin
            if (display_start && display_start_tag == slot_tag[k]) begin
              slot_start_known[k] <= 1'b1;
              slot_start_time[k]  <= cycle_count;
            end else if (pulse_valid[0] && pulse_tag[0] == slot_tag[k]) begin
              slot_start_known[k] <= 1'b1;
              slot_start_time[k]  <= pulse_time[0];
            end else if (pulse_valid[1] && pulse_tag[1] == slot_tag[k]) begin
              slot_start_known[k] <= 1'b1;
              slot_start_time[k]  <= pulse_time[1];
            end
          end
        end
      end
    end
  end

  // FRAME-STORE SETTINGS
  // A picture writes its own buffer (tag mod 4) and reads the one before it, so only those two bases of each plane are kept.
  logic [1:0]  open_buffer;
  logic [1:0]  open_reference;
  logic [11:0] slot_stride           [2];
  logic [27:0] slot_luma_base        [2];
  logic [27:0] slot_luma_reference   [2];
  logic [27:0] slot_chroma_base      [2];
  logic [27:0] slot_chroma_reference [2];

  assign open_buffer    = token_tag[1:0];
  assign open_reference = token_tag[1:0] - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        slot_stride[k]           <= '0;
        slot_luma_base[k]        <= '0;
        slot_luma_reference[k]   <= '0;
        slot_chroma_base[k]      <= '0;
        slot_chroma_reference[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (open_now && open_index == 1'(k)) begin
          slot_stride[k]           <= reg_stride;
          slot_luma_base[k]        <= reg_luma_base[28 * open_buffer +: 28];
          slot_luma_reference[k]   <= reg_luma_base[28 * open_reference +: 28];
          slot_chroma_base[k]      <= reg_chroma_base[28 * open_buffer +: 28];
          slot_chroma_reference[k] <= reg_chroma_base[28 * open_reference +: 28];
        end
      end
    end
  end

  // RANGE QUEUES
  for (genvar k = 0; k < 2; k++) begin : queue
    logic        queue_clock;
    logic [11:0] range_start [RANGES];
    logic [11:0] range_end   [RANGES];

    clock_gate queue_gate (
      .clk       (clk),
      .enable    (add_now && open_slot == 1'(k)),
      .scan_en   (scan_en),
      .gated_clk (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      if (append_now[k]) begin
        range_start[write_pointer[k]] <= open_frontier;
        range_end[write_pointer[k]]   <= add_end;
      end else if (merge_now[k]) begin
        range_end[write_pointer[k] - 5'd1] <= add_end;
      end
    end

    assign queue_head_start[k] = range_start[read_pointer[k]];
    assign queue_head_end[k]   = range_end[read_pointer[k]];
  end

  // DISPLAY START PULSES
  // A pulse is kept only for a tag that can still open, 1 to 11 ahead of the last picture opened, or for the picture that opens in the same cycle. Each opening drops the kept pulses that are neither its own nor 1 to 11 ahead of it. A late pulse of a picture still on display lies at most three tags behind the last one opened, so it is never kept and never reaches a picture sixteen tags later.
  logic [3:0] pulse_reference;
  logic [3:0] pulse_ahead;
  logic       keep_pulse;
  logic [1:0] pulse_remains;

  assign pulse_reference = open_now ? token_tag : last_tag;
  assign pulse_ahead     = display_start_tag - pulse_reference;
  assign keep_pulse      = (!started && !open_now)
                        || (pulse_ahead <= 4'd11 && (open_now || pulse_ahead != 4'd0));

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pulse_remains[k] = pulse_valid[k] && (!open_now || 4'(pulse_tag[k] - token_tag) <= 4'd11);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_valid <= '0;
      for (int k = 0; k < 2; k++) begin
        pulse_tag[k]  <= '0;
        pulse_time[k] <= '0;
      end
    end else if (display_start && keep_pulse) begin
      pulse_valid   <= {pulse_remains[0], 1'b1};
      pulse_tag[1]  <= pulse_tag[0];
      pulse_time[1] <= pulse_time[0];
      pulse_tag[0]  <= display_start_tag;
      pulse_time[0] <= cycle_count;
    end else begin
      pulse_valid   <= pulse_remains;
    end
  end

  // ROW DECLARATION
  // The time comparisons are registered and marked stale for a cycle after every step, to keep the 32-bit subtraction off the range queue write path.
  logic [1:0]         declaration_stage;        // 0 unarmed, 1 first time set, 2 running
  logic [6:0]         declaration_row;
  logic [31:0]        declaration_time;
  logic [31:0]        declaration_next_time;
  logic               declaration_fresh;
  logic               declaration_time_passed;
  logic               declaration_next_passed;
  logic               declaration_running;
  logic               declaration_skip;
  logic               declaration_due;
  logic               declaration_advance;
  logic [31:0]        declaration_offset;
  logic signed [31:0] time_to_row;
  logic signed [31:0] time_to_next;

  assign declaration_running = declaration_stage == 2'd2
                            && open_valid
                            && declaration_row < {1'b0, slot_height[open_slot]};

  // A row whose successor is also due is passed without a declaration, so that one declaration covers every earlier row.
  assign declaration_skip = declaration_running
                         && declaration_fresh
                         && declaration_next_passed
                         && declaration_row + 7'd1 < {1'b0, slot_height[open_slot]};

  assign declaration_due     = declaration_running && declaration_fresh && declaration_time_passed && !declaration_skip;
  assign declaration_request = declaration_due && open_frontier < declaration_row_end;
  assign declaration_advance = declaration_skip || (declaration_due && !declaration_request) || declare_now;

  assign declaration_offset = 32'({1'b0, slot_display_delay[open_slot]}) - 32'({1'b0, slot_lead[open_slot]});
  assign time_to_row        = cycle_count - declaration_time;
  assign time_to_next       = cycle_count - declaration_next_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      declaration_stage       <= '0;
      declaration_row         <= '0;
      declaration_row_end     <= '0;
      declaration_time        <= '0;
      declaration_next_time   <= '0;
      declaration_fresh       <= 1'b0;
      declaration_time_passed <= 1'b0;
      declaration_next_passed <= 1'b0;
    end else begin
      declaration_time_passed <= time_to_row >= 0;
      declaration_next_passed <= time_to_next >= 0;
      declaration_fresh       <= declaration_stage == 2'd2 && !declaration_advance;

      if (open_now) begin
        declaration_stage <= 2'd0;
      end else if (declaration_stage == 2'd0 && open_valid && slot_start_known[open_slot]) begin
        declaration_stage   <= 2'd1;
        declaration_row     <= '0;
        declaration_row_end <= 12'(slot_width[open_slot]);
        declaration_time    <= slot_start_time[open_slot] + declaration_offset;
      end else if (declaration_stage == 2'd1) begin
        declaration_stage     <= 2'd2;
        declaration_next_time <= declaration_time + 32'(slot_row_time[open_slot]);
      end else if (declaration_advance) begin
        declaration_row       <= declaration_row + 7'd1;
        declaration_row_end   <= declaration_row_end + 12'(slot_width[open_slot]);
        declaration_time      <= declaration_next_time;
        declaration_next_time <= declaration_next_time + 32'(slot_row_time[open_slot]);
      end
    end
  end

  // ROW DUE TIMES OF THE HEAD
  logic        due_running;
  logic [6:0]  due_row;
  logic [31:0] due_time;
  logic signed [31:0] time_to_due;

  assign time_to_due = cycle_count - due_time;
  assign late_now    = mark_done && due_running && {1'b0, mark_done_row} < due_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_running <= 1'b0;
      due_row     <= '0;
      due_time    <= '0;
    end else if (becomes_head || release_now) begin
      due_running <= 1'b0;
    end else if (!due_running) begin
      if (slot_valid[head_slot] && slot_start_known[head_slot]) begin
        due_running <= 1'b1;
        due_row     <= '0;
        due_time    <= slot_start_time[head_slot] + 32'(slot_display_delay[head_slot]);
      end
    end else if (due_row < {1'b0, slot_height[head_slot]} && time_to_due >= 0) begin
      due_row  <= due_row + 7'd1;
      due_time <= due_time + 32'(slot_row_time[head_slot]);
    end
  end

  // SCHEDULER
  logic        range_loaded;
  logic        divide_active;
  logic [2:0]  divide_step;
  logic [11:0] divide_remainder;
  logic [4:0]  divide_quotient;      // upper row bits, shifted in
  logic        divide_fits;
  logic [11:0] divide_trial;
  logic [11:0] divisor;
  logic [11:0] current_index;
  logic [11:0] current_end;
  logic [6:0]  current_col;
  logic [5:0]  current_row;
  logic [6:0]  head_width;

  assign head_width = slot_width[head_slot];
  assign divisor    = 12'({5'd0, head_width} << divide_step);
  assign divide_trial = divide_remainder - divisor;
  assign divide_fits  = divisor <= divide_remainder;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pop_now[k] = head_slot == 1'(k)
                && slot_valid[k]
                && range_count[k] != 6'd0
                && !range_loaded
                && !divide_active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_loaded     <= 1'b0;
      divide_active    <= 1'b0;
      divide_step      <= '0;
      divide_remainder <= '0;
      divide_quotient  <= '0;
      current_index    <= '0;
      current_end      <= '0;
      current_col      <= '0;
      current_row      <= '0;
      sched_valid      <= 1'b0;
      sched_tag        <= '0;
      sched_col        <= '0;
      sched_row        <= '0;
      sched_first      <= 1'b0;
    end else begin
      // Range start to column and row
      if (|pop_now) begin
        divide_active    <= 1'b1;
        divide_step      <= 3'd5;
        divide_remainder <= queue_head_start[head_slot];
        divide_quotient  <= '0;
        current_index    <= queue_head_start[head_slot];
        current_end      <= queue_head_end[head_slot];
      end else if (divide_active) begin
        if (divide_fits) begin
          divide_remainder <= divide_trial;
        end

        divide_quotient <= {divide_quotient[3:0], divide_fits};

        if (divide_step == 3'd0) begin
          divide_active <= 1'b0;
          range_loaded  <= 1'b1;
          current_row   <= {divide_quotient, divide_fits};
          current_col   <= divide_fits ? divide_trial[6:0] : divide_remainder[6:0];
        end else begin
          divide_step <= divide_step - 3'd1;
        end
      end

      // Macroblock output
      if (range_loaded && (!sched_valid || sched_ready)) begin
        sched_valid <= 1'b1;
        sched_tag   <= slot_tag[head_slot];
        sched_first <= slot_first[head_slot];
        sched_col   <= current_col;
        sched_row   <= current_row;

        if (current_index == current_end) begin
          range_loaded <= 1'b0;
        end else if (current_col == head_width - 7'd1) begin
          current_index <= current_index + 12'd1;
          current_col   <= '0;
          current_row   <= current_row + 6'd1;
        end else begin
          current_index <= current_index + 12'd1;
          current_col   <= current_col + 7'd1;
        end
      end else if (sched_ready) begin
        sched_valid <= 1'b0;
      end
    end
  end

  // HEAD OUTPUTS
  // The decoded count is formed in both slots and chosen after, to keep the subtraction off the head_slot fan-out.
  logic [11:0] slot_decoded [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_decoded[k] = slot_frontier[k] - slot_missing[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid     <= 1'b0;
      head_tag       <= '0;
      head_first     <= 1'b0;
      head_decoded   <= '0;
      head_start     <= 1'b0;
      head_complete  <= 1'b0;
      head_concealed <= '0;
      head_flags     <= '0;
    end else begin
      head_valid     <= slot_valid[head_slot] && !release_now;
      head_tag       <= slot_tag[head_slot];
      head_first     <= slot_first[head_slot];
      head_decoded   <= slot_decoded[head_slot];
      head_start     <= becomes_head_delayed;
      head_complete  <= slot_valid[head_slot]
                     && !release_now
                     && !slot_open[head_slot]
                     && slot_missing[head_slot] == slot_concealed[head_slot];
      head_concealed <= slot_concealed[head_slot];
      head_flags     <= {slot_dropped[head_slot], slot_bus_error[head_slot], slot_first[head_slot], slot_late[head_slot]};
    end
  end

  // HEAD SETTINGS
  // Loaded in the cycle after a picture becomes the head, so that they change together with head_tag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pic_width        <= '0;
      head_pic_height       <= '0;
      head_pic_size         <= '0;
      head_stride           <= '0;
      head_luma_base        <= '0;
      head_luma_reference   <= '0;
      head_chroma_base      <= '0;
      head_chroma_reference <= '0;
    end else if (becomes_head_delayed) begin
      head_pic_width        <= slot_width[head_slot];
      head_pic_height       <= slot_height[head_slot];
      head_pic_size         <= slot_size[head_slot];
      head_stride           <= slot_stride[head_slot];
      head_luma_base        <= slot_luma_base[head_slot];
      head_luma_reference   <= slot_luma_reference[head_slot];
      head_chroma_base      <= slot_chroma_base[head_slot];
      head_chroma_reference <= slot_chroma_reference[head_slot];
    end
  end

  // EVENTS AND STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_token_dropped <= 1'b0;
      event_tag_error     <= 1'b0;
      event_format_error  <= 1'b0;
      event_late_conceal  <= 1'b0;
      event_concealed     <= 1'b0;
      event_deadline_row  <= 1'b0;
      status              <= '0;
    end else begin
      event_token_dropped <= drop_now;
      event_tag_error     <= tag_error_now;
      event_format_error  <= format_now;
      event_late_conceal  <= late_now;
      event_concealed     <= mark_done;
      event_deadline_row  <= declare_now;
      status              <= {slot_tag[head_slot],
                              3'd0,
                              (slot_valid[0] && !slot_open[0]) || (slot_valid[1] && !slot_open[1]),
                              last_tag,
                              2'd0,
                              open_valid,
                              started};
    end
  end

endmodule
