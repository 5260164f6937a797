# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]

source [file join [file dirname [file normalize [info script]]] block.sdc]

# SCAN CONTROLS
# scan_en and test_mode are left free here, so that synthesis and layout time the shift and reset bypass paths and
# repair their hold. Both are static within a mode and reach both clock domains, so a bound of one clk period stands
# in for timing against a clock. The zero input delay only gives the bound a clocked start.
set_input_delay -clock clk 0.0 [get_ports {scan_en test_mode}]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
