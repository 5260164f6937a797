// Self-test controller with map collar 2 and its repeater against a copy whose collar has mutant 111.
module bist_collar_gate_proof (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         control_write,
  input  [31:0] write_data,
  input         engine_enable,
  input  [15:0] engine_status,
  input         transfer_idle,
  input         store_idle,
  input         map_idle,
  input  [11:0] other_fail,
  input  [31:0] read_word
);

  // ORIGINAL AND MUTANT
  // The other eleven collars and the read-data register are the same in both
  // copies, so their fail bits and the read word are shared free inputs.
  wire [31:0] control_value_original;
  wire [31:0] status_value_original;
  wire [31:0] first_fail_value_original;
  wire        held_original;
  wire        active_original;
  wire [11:0] enable_original;
  wire [11:0] access_original;
  wire        write_original;
  wire [8:0]  address_original;
  wire [3:0]  pattern_original;
  wire [11:0] invert_original;
  wire        fail_original;
  wire        collar_enable_original;
  wire        collar_access_original;
  wire        collar_write_original;
  wire [7:0]  collar_address_original;
  wire [3:0]  collar_pattern_original;
  wire        collar_invert_original;
  wire        collar_fail_original;
  wire        macro_enable_original;
  wire        macro_memory_enable_original;
  wire        macro_write_enable_original;
  wire        macro_read_enable_original;
  wire [7:0]  macro_address_original;
  wire [31:0] macro_write_data_original;
  wire [31:0] macro_write_mask_original;
  wire [31:0] control_value_mutant;
  wire [31:0] status_value_mutant;
  wire [31:0] first_fail_value_mutant;
  wire        held_mutant;
  wire        active_mutant;
  wire [11:0] enable_mutant;
  wire [11:0] access_mutant;
  wire        write_mutant;
  wire [8:0]  address_mutant;
  wire [3:0]  pattern_mutant;
  wire [11:0] invert_mutant;
  wire        fail_mutant;
  wire        collar_enable_mutant;
  wire        collar_access_mutant;
  wire        collar_write_mutant;
  wire [7:0]  collar_address_mutant;
  wire [3:0]  collar_pattern_mutant;
  wire        collar_invert_mutant;
  wire        collar_fail_mutant;
  wire        macro_enable_mutant;
  wire        macro_memory_enable_mutant;
  wire        macro_write_enable_mutant;
  wire        macro_read_enable_mutant;
  wire [7:0]  macro_address_mutant;
  wire [31:0] macro_write_data_mutant;
  wire [31:0] macro_write_mask_mutant;

  bist_controller controller_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .control_write    (control_write),
    .write_data       (write_data),
    .control_value    (control_value_original),
    .status_value     (status_value_original),
    .first_fail_value (first_fail_value_original),
    .held             (held_original),
    .engine_enable    (engine_enable),
    .engine_status    (engine_status),
    .transfer_idle    (transfer_idle),
    .store_idle       (store_idle),
    .map_idle         (map_idle),
    .active           (active_original),
    .enable           (enable_original),
    .access           (access_original),
    .write            (write_original),
    .address          (address_original),
    .pattern          (pattern_original),
    .invert           (invert_original),
    .fail             ({other_fail[11], fail_original, other_fail[9:0]})
  );

  bist_repeater repeater_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .active      (active_original),
    .enable_in   (enable_original[10]),
    .access_in   (access_original[10]),
    .write_in    (write_original),
    .address_in  (address_original[7:0]),
    .pattern_in  (pattern_original),
    .invert_in   (invert_original[10]),
    .fail_out    (fail_original),
    .enable      (collar_enable_original),
    .access      (collar_access_original),
    .write       (collar_write_original),
    .address     (collar_address_original),
    .pattern     (collar_pattern_original),
    .invert      (collar_invert_original),
    .fail_in     (collar_fail_original)
  );

  bist_collar collar_original (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .enable              (collar_enable_original),
    .access              (collar_access_original),
    .write               (collar_write_original),
    .address             (collar_address_original),
    .pattern             (collar_pattern_original),
    .invert              (collar_invert_original),
    .macro_enable        (macro_enable_original),
    .macro_memory_enable (macro_memory_enable_original),
    .macro_write_enable  (macro_write_enable_original),
    .macro_read_enable   (macro_read_enable_original),
    .macro_address       (macro_address_original),
    .macro_write_data    (macro_write_data_original),
    .macro_write_mask    (macro_write_mask_original),
    .read_word           (read_word),
    .fail                (collar_fail_original)
  );

  bist_controller controller_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .control_write    (control_write),
    .write_data       (write_data),
    .control_value    (control_value_mutant),
    .status_value     (status_value_mutant),
    .first_fail_value (first_fail_value_mutant),
    .held             (held_mutant),
    .engine_enable    (engine_enable),
    .engine_status    (engine_status),
    .transfer_idle    (transfer_idle),
    .store_idle       (store_idle),
    .map_idle         (map_idle),
    .active           (active_mutant),
    .enable           (enable_mutant),
    .access           (access_mutant),
    .write            (write_mutant),
    .address          (address_mutant),
    .pattern          (pattern_mutant),
    .invert           (invert_mutant),
    .fail             ({other_fail[11], fail_mutant, other_fail[9:0]})
  );

  bist_repeater repeater_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .active      (active_mutant),
    .enable_in   (enable_mutant[10]),
    .access_in   (access_mutant[10]),
    .write_in    (write_mutant),
    .address_in  (address_mutant[7:0]),
    .pattern_in  (pattern_mutant),
    .invert_in   (invert_mutant[10]),
    .fail_out    (fail_mutant),
    .enable      (collar_enable_mutant),
    .access      (collar_access_mutant),
    .write       (collar_write_mutant),
    .address     (collar_address_mutant),
    .pattern     (collar_pattern_mutant),
    .invert      (collar_invert_mutant),
    .fail_in     (collar_fail_mutant)
  );

  bist_collar_mutant collar_mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .enable              (collar_enable_mutant),
    .access              (collar_access_mutant),
    .write               (collar_write_mutant),
    .address             (collar_address_mutant),
    .pattern             (collar_pattern_mutant),
    .invert              (collar_invert_mutant),
    .macro_enable        (macro_enable_mutant),
    .macro_memory_enable (macro_memory_enable_mutant),
    .macro_write_enable  (macro_write_enable_mutant),
    .macro_read_enable   (macro_read_enable_mutant),
    .macro_address       (macro_address_mutant),
    .macro_write_data    (macro_write_data_mutant),
    .macro_write_mask    (macro_write_mask_mutant),
    .read_word           (read_word),
    .fail                (collar_fail_mutant)
  );

  // CLOCK AND RESET
  // Every step is one clk cycle, with clk low so that each gate's latch passes
  // its enable. Every input, scan_en among them, is free in every step.
  always @* assume (!clk);
  always @* if ($initstate) assume (!rst_n);

  // CONTROLLER AND MACRO PINS
  // The macro takes the self-test port's address and data only while
  // A_BIST_EN is high.
  always @* if (!$initstate) begin
    control_value_equal: assert (control_value_mutant == control_value_original);
    status_value_equal: assert (status_value_mutant == status_value_original);
    first_fail_value_equal: assert (first_fail_value_mutant == first_fail_value_original);
    held_equal: assert (held_mutant == held_original);
    active_equal: assert (active_mutant == active_original);
    enable_equal: assert (enable_mutant == enable_original);
    access_equal: assert (access_mutant == access_original);
    write_equal: assert (write_mutant == write_original);
    address_equal: assert (address_mutant == address_original);
    pattern_equal: assert (pattern_mutant == pattern_original);
    invert_equal: assert (invert_mutant == invert_original);
    macro_enable_equal: assert (macro_enable_mutant == macro_enable_original);
    macro_memory_enable_equal: assert (macro_memory_enable_mutant == macro_memory_enable_original);
    macro_write_enable_equal: assert (macro_write_enable_mutant == macro_write_enable_original);
    macro_read_enable_equal: assert (macro_read_enable_mutant == macro_read_enable_original);
    if (macro_enable_original) begin
      macro_address_equal: assert (macro_address_mutant == macro_address_original);
      macro_write_data_equal: assert (macro_write_data_mutant == macro_write_data_original);
      macro_write_mask_equal: assert (macro_write_mask_mutant == macro_write_mask_original);
    end
  end

endmodule
