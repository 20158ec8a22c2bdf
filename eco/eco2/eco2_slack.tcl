# Slack at the changed pins, one mode at one corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(GLDPC_FLOW_DIR)/setup.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Report in ps, the design's first, then each pin's worst path through it
set stream [open $::env(PINS)]
set pins [split [string trim [read $stream]] \n]
close $stream
set lines [list [format "%s %s %.1f %.1f" $::env(MODE) $::env(CORNER) \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]]
foreach name $pins {
  set pin [get_pins $name]
  set figures {}
  foreach delay {max min} {
    set slack [get_property $pin slack_$delay]
    lappend figures [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "untimed"}]
  }
  lappend lines "$name $figures"
}
set stream [open $::env(REPORT) w]
puts $stream [join $lines \n]
close $stream
foreach name $pins {
  report_checks -path_delay max -through [get_pins $name] -digits 1
  report_checks -path_delay min -through [get_pins $name] -digits 1
}
