# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

# MODE
# Scan shift holds scan_en and test_mode high, so the chains shift and every register takes its reset straight from the pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] block.sdc]
