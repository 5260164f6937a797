# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]

# MODE
# Functional mode holds scan and the reset bypass off, so the scan muxes and the raw reset paths of test mode are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] block.sdc]
