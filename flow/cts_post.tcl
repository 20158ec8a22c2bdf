# Clock tree completion

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Hang the SRAM clock pins, taken off in cts_pre.tcl, on the register tree
clock_hang_macros $::sram_clock_pins

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $::env(GLDPC_FLOW_SDC)

# Split the leaves that straddle a macro, bring the leaf buffers to their flops, balance the
# gated and free branches, then order the chains along the clock leaves
source [file join [file dirname [info script]] clock_leaves.tcl]
clock_split_macro_leaves BUFx12_ASAP7_75t_L
clock_center_leaves 5
clock_balance_leaves 10 8
clock_report_early_groups 12

# Release the dont_touch port buffers while the restitch moves the chain tails onto them. The
# spare gates, buffers and tie cells keep theirs.
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && ![string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}
scan_restitch_by_leaf 16 10.8 $::env(RESULTS_DIR)/scan_chains.txt

# Buffer the ports that placement left bare, then keep the port nets dont_touch from here on,
# which keeps their buffers too. Hold repair stops with RSZ-3009 at a port net whose only
# load is a dont_touch buffer.
source [file join [file dirname [info script]] port_buffers.tcl]
puts "cts: [port_buffer_guard port_buffer] port buffers added"
global_connect
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold against the propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# Give the trunk and branches their routing rule once the repairs are done
clock_trunk_rule $::env(CLOCK_MIN_LAYER) $::env(CLOCK_MAX_LAYER)
