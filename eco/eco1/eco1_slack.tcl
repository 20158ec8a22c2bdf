# Slack of one mode at one corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(GLDPC_FLOW_DIR)/setup.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Report in ps, the design's and the decoded-output ports'
set ports [get_ports {dec_data* dec_sof dec_eof dec_valid stat_valid stat_word*}]
set figures {}
foreach delay {max min} {
  lappend figures [format %.1f [expr {1e12 * [sta::worst_slack_cmd $delay]}]]
  lappend figures [format %.1f [get_property [lindex [find_timing_paths -to $ports -path_delay $delay] 0] slack]]
}
set stream [open $::env(REPORT) w]
puts $stream "$::env(MODE) $::env(CORNER) $figures"
close $stream
report_checks -path_delay max -to $ports -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -to $ports -digits 1
