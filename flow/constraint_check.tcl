# UNCONSTRAINED ENDPOINTS
set setup_report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set report_channel [open $setup_report]
set setup_findings [string trim [read $report_channel]]
close $report_channel
if { $setup_findings != "" } {
  puts $setup_findings
  utl::error FLW 940 "check_setup has findings, see $setup_report"
}

# NAMES THAT MATCH NOTHING
# The SDC is read a second time with each query counting empty answers.
# Queries with -quiet are left out, as the tool asks them itself.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query original_$query
  proc $query { args } [string map [list QUERY $query] {
    set found [original_QUERY {*}$args]
    if { [llength $found] == 0 && [lsearch -exact $args -quiet] < 0 } {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CONSTRAINTS_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ""
  rename original_$query $query
}
if { [llength $::empty_queries] > 0 } {
  foreach query $::empty_queries {
    puts "matches nothing: $query"
  }
  utl::error FLW 941 "[llength $::empty_queries] constraint queries match nothing"
}
