# MARGINS
# The ECO revision (REVISION=eco, set by its sign-off modes and the ECO stage) takes the final limits: 60 ps of hold
# uncertainty and 1.0 ns of transition. Everything else is the base revision's.
set revision base
if { [info exists ::env(REVISION)] } {
  set revision $::env(REVISION)
}
if { $revision == "eco" } {
  set hold_uncertainty 0.06
  set max_transition 1.0
} elseif { $revision == "base" } {
  set hold_uncertainty 0.04
  set max_transition 1.5
} else {
  error "unknown REVISION $revision"
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_max_transition $max_transition [current_design]

# ON-CHIP VARIATION
# The SRAMs have slow, typical and fast views, so the 5% on the whole design covers them too.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers, which is only known once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival clk_cfg]

# CLK: MOTION FIELD
set inputs [get_ports -filter "direction == input" mf_*]
set outputs [get_ports -filter "direction == output" mf_*]
set_input_delay {*}$core -max 3.3 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 3.3 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# CLK: FRAME STORE AXI4
set inputs [get_ports -filter "direction == input" fs_*]
set outputs [get_ports -filter "direction == output" fs_*]
set_input_delay {*}$core -max 3.8 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 3.8 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# CLK: LINK TOKENS AND RELEASE
set inputs [get_ports -filter "direction == input" {tok_* rel_*}]
set outputs [get_ports -filter "direction == output" {tok_* rel_*}]
set_input_delay {*}$core -max 4.6 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 4.6 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# CLK_CFG: REGISTER PORT
set inputs [get_ports -filter "direction == input" cfg_*]
set outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$register_side -max 8.0 $inputs
set_input_delay {*}$register_side -min 0.0 $inputs
set_output_delay {*}$register_side -max 8.0 $outputs
set_output_delay {*}$register_side -min 0.0 $outputs

# SCAN
# The tester gets 4 ns of each clock on the chain pins. Chain 8 is the clk_cfg chain.
set inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 4.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs
set_input_delay {*}$register_side -max 4.0 [get_ports {scan_in[8]}]
set_input_delay {*}$register_side -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_side -max 4.0 [get_ports {scan_out[8]}]
set_output_delay {*}$register_side -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# rst_n and rst_cfg_n assert asynchronously, so a bound of one period of their own clock stands in for timing against
# it, and removal is not checked. The zero input delays only give each bound a clocked start. In functional mode a reset
# reaches only its reset_sync, and in shift mode every register of its domain through the test_mode bypass.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# REGISTER PORT CROSSING, CLK_CFG TO CLK
# The request level enters request_sync. The held direction, address and write data are loaded with it and taken only
# once request_synced is high, two or more clk cycles later, so a bound of one clk period has them settled by then.
set crossing_sources [get_pins {port.request_level*/CLK port.held_write*/CLK port.held_address*/CLK}]
set_max_delay 8.333 -ignore_clock_latency -from $crossing_sources -to [get_clocks clk]
set_false_path -hold -from $crossing_sources -to [get_clocks clk]

# REGISTER PORT CROSSING, CLK TO CLK_CFG
# The acknowledge level enters acknowledge_sync. The read data, which has no reset, is loaded with it and taken only once
# acknowledge_synced is high, so the same bound of one clk period has it settled by then.
set crossing_sources [get_pins {port.acknowledge_level*/CLK port.held_read_data*/CLK}]
set_max_delay 8.333 -ignore_clock_latency -from $crossing_sources -to [get_clocks clk_cfg]
set_false_path -hold -from $crossing_sources -to [get_clocks clk_cfg]

# CORE RESET INTO THE REGISTER PORT
# The core reset clears core_sync in the clk_cfg domain at once and is released through it, so the same bound of one
# clk period stands in for recovery against clk_cfg, and removal is not checked.
set crossing_sources [get_pins core_reset.synchronized*/CLK]
set_max_delay 8.333 -ignore_clock_latency -from $crossing_sources -to [get_clocks clk_cfg]
set_false_path -hold -from $crossing_sources -to [get_clocks clk_cfg]
