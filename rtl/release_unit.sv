// Release token of the head picture and the display start pulse.
module release_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] head_pic_size,

  input  logic        head_valid,
  input  logic [3:0]  head_tag,
  input  logic        head_start,
  input  logic        head_complete,
  input  logic [11:0] head_concealed,
  input  logic [3:0]  head_flags,

  input  logic        count_valid,
  input  logic [3:0]  count_tag,
  input  logic [11:0] final_count,
  input  logic [11:0] damaged_count,

  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [31:0] rel_data,
  input  logic        rel_start,
  input  logic [3:0]  rel_start_tag,

  output logic        released,          // release token taken
  output logic        event_released,
  output logic        display_start,
  output logic [3:0]  display_start_tag
);

  // PICTURE SIZE
  // The head's size is registered beside the compare. It lags head_tag by one cycle, which is harmless because the map's first count of a new head comes later.
  logic [11:0] picture_size;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_size <= '0;
    end else begin
      picture_size <= head_pic_size;
    end
  end

  // OFFER
  logic ready_to_offer;
  logic offer;
  logic taken;
  logic waiting_for_head;  // token of the current head already taken

  assign ready_to_offer = head_valid
                       && head_complete
                       && count_valid
                       && count_tag == head_tag
                       && final_count == picture_size;

  assign offer = ready_to_offer && !rel_valid && !waiting_for_head && !released;
  assign taken = rel_valid && rel_ready;

  // The head and the counts move on only some cycles after the token is taken, so the next offer waits for a new head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid        <= 1'b0;
      released         <= 1'b0;
      event_released   <= 1'b0;
      waiting_for_head <= 1'b0;
    end else begin
      released       <= taken;
      event_released <= taken;

      if (taken) begin
        rel_valid        <= 1'b0;
        waiting_for_head <= 1'b1;
      end else if (offer) begin
        rel_valid <= 1'b1;
      end

      if (waiting_for_head && !released && (head_start || !head_valid)) begin
        waiting_for_head <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_data <= '0;
    end else if (offer) begin
      rel_data <= {head_flags, head_concealed, damaged_count, head_tag};
    end
  end

  // DISPLAY START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      display_start     <= 1'b0;
      display_start_tag <= '0;
    end else begin
      display_start     <= rel_start;
      display_start_tag <= rel_start_tag;
    end
  end

endmodule
