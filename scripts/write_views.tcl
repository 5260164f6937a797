# ONE CORNER
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set views $::env(VIEWS_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
read_sdc $views/$top.sdc
set_propagated_clock [all_clocks]
read_spef $views/$top.spef

# TIMING VIEW
# The model carries the tree's own latency, so no source latency is added.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# ABSTRACT
if { ![file exists $views/$top.lef] } {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
