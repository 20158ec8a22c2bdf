# ECO on the routed database
#
# Repairs the setup and hold misses left after detailed routing, on extracted parasitics at
# both corners, and routes the changed nets again. It reads the route stage's database
# (5_3_fillcell.odb) and writes 5_route.odb, which the finishing stage fills, reports and
# streams out. make eco runs it through the flow's environment (its run target), and
# make signoff repeats it from a clean checkout. Settings: ECO_HOLD_MARGIN and
# ECO_SETUP_MARGIN in ps (flow/eco.mk).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(GLDPC_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/5_route.odb
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1.0}]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1.0}]

# Extract once and give both corners the same parasitics, as sign-off does with one rule set
proc eco_extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_report { title } {
  utl::info FLW 982 [format "eco: %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $title \
    [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
    [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]
}

eco_extract $spef
eco_report "routed"
if {[sta::worst_slack_cmd max] >= $setup_margin && [sta::worst_slack_cmd min] >= $hold_margin} {
  utl::info FLW 983 "eco: nothing to repair"
  file delete $spef
  orfs_write_db $output
  exit 0
}

# Remember every cell with its master, so that only new and resized cells move and only
# their nets are routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 \
  -skip_last_gasp -verbose

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take up the wires of every net on a new or resized cell
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 984 "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract $spef
eco_report "after the ECO"
file delete $spef
orfs_write_db $output
