// Control, status and event counter registers of the engine.
module register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reg_access,
  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic [31:0]  reg_read_data,

  output logic         reg_enable,
  output logic [6:0]   reg_pic_width,
  output logic [5:0]   reg_pic_height,
  output logic [11:0]  reg_stride,
  output logic [111:0] reg_luma_base,
  output logic [111:0] reg_chroma_base,
  output logic [23:0]  reg_display_delay,
  output logic [19:0]  reg_row_time,
  output logic [19:0]  reg_lead,

  input  logic         event_released,
  input  logic         event_token_dropped,
  input  logic         event_tag_error,
  input  logic         event_format_error,
  input  logic         event_entry_discarded,
  input  logic         event_entry_ignored,
  input  logic         event_late_conceal,
  input  logic         event_read_error,
  input  logic         event_write_error,
  input  logic         event_concealed,
  input  logic         event_deadline_row,
  input  logic [15:0]  status,
  input  logic [7:0]   vector_latency_max,

  // MEMORY SELF-TEST
  output logic         bist_control_write,
  input  logic [31:0]  bist_control,
  input  logic [31:0]  bist_status,
  input  logic [31:0]  bist_first_fail,
  input  logic         bist_held
);

  localparam logic [31:0] IDENTIFIER   = 32'h534C_0001;
  localparam logic [19:0] LEAD_MINIMUM = 20'd5120;
  localparam int          COUNTERS     = 11;

  // ADDRESS DECODE
  logic       write_access;
  logic       read_access;
  logic       hit_control;
  logic       hit_pic_size;
  logic       hit_stride;
  logic [3:0] hit_luma_base;
  logic [3:0] hit_chroma_base;
  logic       hit_display_delay;
  logic       hit_row_time;
  logic       hit_lead;
  logic [COUNTERS-1:0] hit_counter;
  logic       settings_write;
  logic       counter_write;
  logic       pic_size_valid;

  assign write_access = reg_access && reg_write;
  assign read_access  = reg_access && !reg_write;

  assign hit_control       = reg_address == 16'h0004;
  assign hit_pic_size      = reg_address == 16'h0010;
  assign hit_stride        = reg_address == 16'h0014;
  assign hit_display_delay = reg_address == 16'h0040;
  assign hit_row_time      = reg_address == 16'h0044;
  assign hit_lead          = reg_address == 16'h0048;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hit_luma_base[k]   = reg_address == 16'h0020 + 16'(4 * k);
      hit_chroma_base[k] = reg_address == 16'h0030 + 16'(4 * k);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      hit_counter[k] = reg_address == 16'h0080 + 16'(4 * k);
    end
  end

  assign pic_size_valid = reg_write_data[6:0] >= 7'd1
                       && reg_write_data[6:0] <= 7'd80
                       && reg_write_data[13:8] >= 6'd1
                       && reg_write_data[13:8] <= 6'd45;

  assign settings_write = write_access
                       && (hit_control || hit_pic_size || hit_stride || (|hit_luma_base)
                           || (|hit_chroma_base) || hit_display_delay || hit_row_time || hit_lead);

  assign counter_write = write_access && (|hit_counter);

  assign bist_control_write = write_access && reg_address == 16'h00C0;

  // SETTINGS
  // Both gates also open during reset, so that a simulator without an initial falling edge on rst_n still loads the reset values at the first clock edge.
  logic settings_clock;

  clock_gate settings_gate (
    .clk       (clk),
    .enable    (settings_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      reg_enable        <= 1'b0;
      reg_pic_width     <= 7'd80;
      reg_pic_height    <= 6'd45;
      reg_stride        <= 12'h050;
      reg_luma_base     <= '0;
      reg_chroma_base   <= '0;
      reg_display_delay <= '0;
      reg_row_time      <= '0;
      reg_lead          <= LEAD_MINIMUM;
    end else if (write_access) begin
      // ENABLE stays low from a self-test's start until rst_n.
      if (hit_control && !bist_held) begin
        reg_enable <= reg_write_data[0];
      end

      if (hit_pic_size && pic_size_valid) begin
        reg_pic_width  <= reg_write_data[6:0];
        reg_pic_height <= reg_write_data[13:8];
      end

      if (hit_stride) begin
        reg_stride <= reg_write_data[15:4];
      end

      for (int k = 0; k < 4; k++) begin
        if (hit_luma_base[k]) begin
          reg_luma_base[28*k +: 28] <= reg_write_data[31:4];
        end
        if (hit_chroma_base[k]) begin
          reg_chroma_base[28*k +: 28] <= reg_write_data[31:4];
        end
      end

      if (hit_display_delay) begin
        reg_display_delay <= reg_write_data[23:0];
      end

      if (hit_row_time) begin
        reg_row_time <= reg_write_data[19:0];
      end

      if (hit_lead) begin
        reg_lead <= (reg_write_data[19:0] < LEAD_MINIMUM) ? LEAD_MINIMUM : reg_write_data[19:0];
      end
    end
  end

  // EVENT COUNTERS
  logic [COUNTERS-1:0] events;
  logic [15:0]         counter [COUNTERS];
  logic                counter_clock;

  // Counter k sits at address 0x80 + 4k, in this order.
  assign events = {event_deadline_row,
                   event_concealed,
                   event_write_error,
                   event_read_error,
                   event_late_conceal,
                   event_entry_ignored,
                   event_entry_discarded,
                   event_format_error,
                   event_tag_error,
                   event_token_dropped,
                   event_released};

  clock_gate counter_gate (
    .clk       (clk),
    .enable    (counter_write || (|events) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clock)
  );

  // A write and an event in the same cycle load the written value plus one.
  always_ff @(posedge counter_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COUNTERS; k++) begin
        counter[k] <= '0;
      end
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (write_access && hit_counter[k]) begin
          counter[k] <= reg_write_data[15:0] + 16'(events[k]);
        end else begin
          counter[k] <= counter[k] + 16'(events[k]);
        end
      end
    end
  end

  // READ BACK
  logic [31:0] read_value;
  logic [7:0]  status_marker;

  marker_ties #(
    .VALUE (8'hB1)
  ) marker (
    .marker (status_marker)
  );

  always_comb begin
    read_value = '0;

    case (reg_address)
      16'h0000: read_value = IDENTIFIER;
      16'h0004: read_value = {31'd0, reg_enable};
      16'h0008: read_value = {16'd0, status};
      16'h0010: read_value = {18'd0, reg_pic_height, 1'b0, reg_pic_width};
      16'h0014: read_value = {16'd0, reg_stride, 4'd0};
      16'h0040: read_value = {8'd0, reg_display_delay};
      16'h0044: read_value = {12'd0, reg_row_time};
      16'h0048: read_value = {12'd0, reg_lead};
      16'h00B0: read_value = {24'd0, vector_latency_max};
      16'h00C0: read_value = bist_control;
      16'h00C4: read_value = {status_marker, bist_status[23:0]};
      16'h00C8: read_value = bist_first_fail;
      default:  read_value = '0;
    endcase

    for (int k = 0; k < 4; k++) begin
      if (hit_luma_base[k]) begin
        read_value = {reg_luma_base[28*k +: 28], 4'd0};
      end
      if (hit_chroma_base[k]) begin
        read_value = {reg_chroma_base[28*k +: 28], 4'd0};
      end
    end

    for (int k = 0; k < COUNTERS; k++) begin
      if (hit_counter[k]) begin
        read_value = {16'd0, counter[k]};
      end
    end
  end

  logic read_clock;

  clock_gate read_gate (
    .clk       (clk),
    .enable    (read_access || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_data <= '0;
    end else if (read_access) begin
      reg_read_data <= read_value;
    end
  end

endmodule
