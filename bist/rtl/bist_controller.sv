// Memory self-test controller: registers, start rule, access sequence and fail record.
module bist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // REGISTERS
  input  logic        control_write,        // write access to BIST_CONTROL
  input  logic [31:0] write_data,
  output logic [31:0] control_value,
  output logic [31:0] status_value,
  output logic [31:0] first_fail_value,
  output logic        held,

  // START CONDITIONS
  input  logic        engine_enable,        // CONTROL.ENABLE
  input  logic [15:0] engine_status,        // STATUS
  input  logic        transfer_idle,        // no frame-store transfer outstanding
  input  logic        store_idle,
  input  logic        map_idle,

  // MACRO COMMANDS
  // Macros 0 to 7 are the store's banks, 8 to 11 the map's macros.
  output logic        active,
  output logic [11:0] enable,
  output logic [11:0] access,
  output logic        write,
  output logic [8:0]  address,
  output logic [3:0]  pattern,              // data even, data odd, mask even, mask odd
  output logic [11:0] invert,
  input  logic [11:0] fail
);

  localparam logic [7:0] MARKER  = 8'hB1;
  localparam int         LATENCY = 6;       // command register to returned fail bit

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RUN,
    STATE_LEAVE,
    STATE_DRAIN
  } state_type;

  // START RULE
  state_type state;
  logic busy;
  logic done;
  logic refused;
  logic start_request;
  logic start_allowed;
  logic start_taken;
  logic start_refused;

  assign busy          = state != STATE_IDLE;
  assign start_request = control_write & write_data[0];
  assign start_allowed = ~engine_enable
                       & ~engine_status[1]
                       & ~engine_status[8]
                       & transfer_idle
                       & ~busy
                       & ~held;
  assign start_taken   = start_request & start_allowed;
  assign start_refused = start_request & ~start_allowed;

  // SELECT AND INVERT
  logic [11:0] select;
  logic        setting_write;
  logic        setting_clock;

  assign setting_write = control_write & ~busy;

  clock_gate setting_gate (
    .clk       (clk),
    .enable    (setting_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (setting_clock)
  );

  always_ff @(posedge setting_clock or negedge rst_n) begin
    if (!rst_n) begin
      select <= 12'hFFF;
      invert <= 12'h000;
    end else if (setting_write) begin
      select <= write_data[15:4];
      invert <= write_data[27:16];
    end
  end

  // SEQUENCE STATE
  logic      finish;
  logic      last_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= STATE_IDLE;
      held    <= 1'b0;
      done    <= 1'b0;
      refused <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_taken) begin
            state <= STATE_WAIT;
          end
        end
        // Updates of a picture released just before the start can still
        // reach a bank or a map macro for several cycles.
        STATE_WAIT: begin
          if (store_idle && map_idle) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (last_access) begin
            state <= STATE_LEAVE;
          end
        end
        STATE_LEAVE: begin
          state <= STATE_DRAIN;
        end
        default: begin
          if (finish) begin
            state <= STATE_IDLE;
          end
        end
      endcase

      if (start_taken) begin
        held    <= 1'b1;
        done    <= 1'b0;
        refused <= 1'b0;
      end else if (finish) begin
        done <= 1'b1;
      end

      if (start_refused) begin
        refused <= 1'b1;
      end
    end
  end

  // ACCESS SEQUENCE
  // Elements 0 to 5 are March C- on the solid background, 6 to 11 on the
  // checkerboard, 12 and 13 the bit-mask test. Element, address index and
  // the second operation at an address step once per access.
  logic       sequence_clock;
  logic [3:0] element;
  logic [8:0] index;
  logic       second;
  logic       two_operations;
  logic       last_operation;
  logic       descending;
  logic [8:0] next_address;
  logic       background_even;
  logic       background_odd;
  logic       next_write;
  logic [3:0] next_pattern;

  clock_gate sequence_gate (
    .clk       (clk),
    .enable    (busy || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sequence_clock)
  );

  assign two_operations = ~((element == 4'd0) | (element == 4'd5) | (element == 4'd6) | (element == 4'd11));
  assign last_operation = ~two_operations | second;
  assign last_access    = (state == STATE_RUN) & last_operation & (index == 9'd511) & (element == 4'd13);
  assign descending     = (element == 4'd3) | (element == 4'd4) | (element == 4'd9) | (element == 4'd10);
  assign next_address   = descending ? ~index : index;

  // Bit i of the checkerboard word at address a is 1 where i and a differ in parity.
  assign background_even = (element >= 4'd6) & next_address[0];
  assign background_odd  = (element >= 4'd6) & ~next_address[0];

  // A read carries its expected word in the data bits, and its mask bits are 0.
  always_comb begin
    case (element)
      4'd0, 4'd6: begin
        next_write   = 1'b1;
        next_pattern = {2'b11, background_odd, background_even};
      end
      4'd1, 4'd3, 4'd7, 4'd9: begin
        next_write   = second;
        next_pattern = second ? {2'b11, ~background_odd, ~background_even}
                              : {2'b00, background_odd, background_even};
      end
      4'd2, 4'd4, 4'd8, 4'd10: begin
        next_write   = second;
        next_pattern = second ? {2'b11, background_odd, background_even}
                              : {2'b00, ~background_odd, ~background_even};
      end
      4'd12: begin
        next_write   = ~second;
        next_pattern = second ? {2'b00, background_odd, ~background_even}
                              : {2'b01, ~background_odd, ~background_even};
      end
      4'd13: begin
        next_write   = ~second;
        next_pattern = second ? {2'b00, ~background_odd, ~background_even}
                              : {2'b10, ~background_odd, background_even};
      end
      default: begin
        next_write   = 1'b0;
        next_pattern = {2'b00, background_odd, background_even};
      end
    endcase
  end

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      element <= 4'd0;
      index   <= 9'd0;
      second  <= 1'b0;
    end else if (state == STATE_WAIT) begin
      element <= 4'd0;
      index   <= 9'd0;
      second  <= 1'b0;
    end else if (state == STATE_RUN) begin
      if (!last_operation) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        index  <= index + 9'd1;
        if (index == 9'd511) begin
          element <= element + 4'd1;
        end
      end
    end
  end

  // COMMAND REGISTER
  // The macros' self-test enable rises one command ahead of the first access,
  // so that A_BIST_EN rises with a cycle without access on either side. It
  // stays high for three commands after the last access, while the history
  // carries the last access to its second stage: the collars keep comparing
  // in that time, and A_BIST_EN falls with idle cycles around it. The command
  // fields hold between tests.
  logic       command_enable;
  logic       command_access;
  logic [3:0] command_element;
  logic       command_last;
  logic       history_last [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_access <= 1'b0;
    end else begin
      command_enable <= ((state == STATE_WAIT) & store_idle & map_idle)
                      | (state == STATE_RUN)
                      | (state == STATE_LEAVE)
                      | ((state == STATE_DRAIN) & (history_last[0] | history_last[1]));
      command_access <= state == STATE_RUN;
    end
  end

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      write           <= 1'b0;
      address         <= 9'd0;
      pattern         <= 4'd0;
      command_element <= 4'd0;
      command_last    <= 1'b0;
    end else begin
      if (state == STATE_RUN) begin
        write           <= next_write;
        address         <= next_address;
        pattern         <= next_pattern;
        command_element <= element;
      end
      command_last <= last_access;
    end
  end

  // A 256-word map macro takes part only in the accesses below address 256.
  always_comb begin
    for (int m = 0; m < 12; m++) begin
      enable[m] = command_enable & select[m];
      access[m] = command_access & select[m] & ((m < 8) | ~address[8]);
    end
  end

  assign active = busy;

  // ACCESS HISTORY
  // Every macro returns the fail bit of a command LATENCY cycles after it
  // left the command register, so the history names the access it belongs to.
  logic       history_read    [LATENCY];
  logic [3:0] history_element [LATENCY];
  logic [8:0] history_address [LATENCY];

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LATENCY; k++) begin
        history_read[k]    <= 1'b0;
        history_last[k]    <= 1'b0;
        history_element[k] <= 4'd0;
        history_address[k] <= 9'd0;
      end
    end else begin
      history_read[0]    <= command_access & ~write;
      history_last[0]    <= command_last;
      history_element[0] <= command_element;
      history_address[0] <= address;
      for (int k = 1; k < LATENCY; k++) begin
        history_read[k]    <= history_read[k - 1];
        history_last[k]    <= history_last[k - 1];
        history_element[k] <= history_element[k - 1];
        history_address[k] <= history_address[k - 1];
      end
    end
  end

  // The last comparison arrives with the last access's history entry.
  assign finish = (state == STATE_DRAIN) & history_last[LATENCY - 1];

  // FAIL RECORD
  logic [11:0] fail_seen;
  logic [11:0] fail_bits;
  logic        first_valid;
  logic [3:0]  first_macro;
  logic [3:0]  first_element;
  logic [8:0]  first_address;
  logic [3:0]  lowest_macro;
  logic        record_clock;

  always_comb begin
    for (int m = 0; m < 12; m++) begin
      fail_seen[m] = history_read[LATENCY - 1]
                   & fail[m]
                   & select[m]
                   & ((m < 8) | ~history_address[LATENCY - 1][8]);
    end
  end

  always_comb begin
    lowest_macro = 4'd0;
    for (int m = 11; m >= 0; m--) begin
      if (fail_seen[m]) begin
        lowest_macro = 4'(m);
      end
    end
  end

  clock_gate record_gate (
    .clk       (clk),
    .enable    (start_taken || busy || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      fail_bits     <= 12'd0;
      first_valid   <= 1'b0;
      first_macro   <= 4'd0;
      first_element <= 4'd0;
      first_address <= 9'd0;
    end else if (start_taken) begin
      fail_bits     <= 12'd0;
      first_valid   <= 1'b0;
      first_macro   <= 4'd0;
      first_element <= 4'd0;
      first_address <= 9'd0;
    end else begin
      fail_bits <= fail_bits | fail_seen;
      if (!first_valid && (|fail_seen)) begin
        first_valid   <= 1'b1;
        first_macro   <= lowest_macro;
        first_element <= history_element[LATENCY - 1];
        first_address <= history_address[LATENCY - 1];
      end
    end
  end

  // READ VALUES
  assign control_value    = {4'd0, invert, select, 4'd0};
  assign status_value     = {MARKER, 8'd0, fail_bits, held, refused, done, busy};
  assign first_fail_value = {first_valid, 3'd0, first_macro, 4'd0, first_element, 7'd0, first_address};

endmodule
