// Four-phase register port on clk_cfg with its crossing into the core clock.
module register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        reg_access,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  // PIN REGISTERS
  logic        pin_request;
  logic        pin_write;
  logic [15:0] pin_address;
  logic [31:0] pin_write_data;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      pin_request <= 1'b0;
    end else begin
      pin_request <= cfg_req;
    end
  end

  always_ff @(posedge clk_cfg) begin
    pin_write      <= cfg_write;
    pin_address    <= cfg_addr;
    pin_write_data <= cfg_wdata;
  end

  // CFG HANDSHAKE
  logic        request_level;       // crosses to clk
  logic        acknowledge_synced;  // returned acknowledge on clk_cfg
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic        take_request;
  logic        request_synced;
  logic        acknowledge_level;
  logic        capture_read;
  logic [31:0] held_read_data;      // clk domain, no reset
  logic        core_running;        // rst_n released, on clk_cfg
  logic        acknowledge_late;    // acknowledge_synced one clk_cfg cycle later

  assign take_request = pin_request && !request_level && !cfg_ack && !acknowledge_synced;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      request_level <= 1'b0;
      cfg_ack       <= 1'b0;
      cfg_rdata     <= '0;
    end else if (take_request) begin
      request_level <= 1'b1;
    end else if (request_level && acknowledge_late && core_running) begin
      request_level <= 1'b0;
      cfg_ack       <= 1'b1;
      cfg_rdata     <= held_write ? 32'd0 : held_read_data;
    end else if (cfg_ack && !pin_request) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) acknowledge_late <= 1'b1;
    else            acknowledge_late <= acknowledge_synced;
  end

  // The held fields have no reset so that a clk_cfg reset never changes them under an access in flight.
  always_ff @(posedge clk_cfg) begin
    if (take_request) begin
      held_write      <= pin_write;
      held_address    <= pin_address;
      held_write_data <= pin_write_data;
    end
  end

  // The returned acknowledge leaves reset high, so a level still raised by the core side from before a clk_cfg reset is waited out before the next request.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) acknowledge_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (acknowledge_level),
    .q     (acknowledge_synced)
  );

  // A core reset clears core_running at once, and it rises on the second clk_cfg edge after the reset ends, when
  // acknowledge_sync holds only samples taken after the reset. An acknowledge of an access that the reset undid is
  // therefore never answered, and the request still standing is performed again after the reset.
  sync_2ff core_sync (
    .clk   (clk_cfg),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_running)
  );

  // CORE SIDE

  sync_2ff request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_access        <= 1'b0;
      capture_read      <= 1'b0;
      acknowledge_level <= 1'b0;
      reg_write         <= 1'b0;
      reg_address       <= '0;
      reg_write_data    <= '0;
    end else begin
      reg_access   <= 1'b0;
      capture_read <= reg_access;

      if (request_synced && !acknowledge_level && !reg_access && !capture_read) begin
        reg_access     <= 1'b1;
        reg_write      <= held_write;
        reg_address    <= held_address;
        reg_write_data <= held_write_data;
      end

      if (capture_read) begin
        acknowledge_level <= 1'b1;
      end else if (!request_synced) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_read) begin
      held_read_data <= reg_read_data;
    end
  end

endmodule
