set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# LIBRARIES
# The standard cells come first because the first library sets the units.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
set_thread_count $::env(THREADS)

# CELLS
# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and polarity so that the sign-off RTL check and
# the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# The instantiated clock gates must stay even where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Both tie cells of each marker bit stay, the unread one too, so that a
# metal-only change can connect the other. Without this, synthesis removes
# the eight whose output nothing reads.
set marker_ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*" *marker*]
if { [llength $marker_ties] != 16 } {
  error "found [llength $marker_ties] tie cells of the marker, not 16"
}
set_dont_touch $marker_ties

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 -format end > $out_dir/paths.txt

# The design is built flat, because the constraints name registers by their
# flat names. Cells are counted per unit from the netlist afterwards.
write_netlist -flat $out_dir/$::env(TOP).v
