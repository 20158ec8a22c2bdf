# ECO on the routed database

# Read the route stage's result; the finish stage takes 5_route.odb from here
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(GLDPC_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set edits [expr {$::env(ECO_EDITS) != 0}]
set output $::env(RESULTS_DIR)/5_route.odb
if { !$edits } {
  set output $::env(RESULTS_DIR)/5_4_eco_empty.odb
}
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1.0}]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1.0}]
namespace eval ::gldpc_eco {}
set ::gldpc_eco::started [clock seconds]
set ::gldpc_eco::lines {}

# Extract a database file in a session of its own, and give both corners of this session the
# same parasitics, as sign-off does with one rule set. The extraction orders every wire it
# reads (collinear pieces joined into one path), and a GDS written from a database that
# went through it lost the 6 nm end extensions of 4 M2 wires that the database still had
# (run 08: sign-off's lvs item gds/wires failed), so this session's wires never go through it.
proc eco_extract { db spef } {
  set base [file rootname $spef]_extract
  set stream [open $base.tcl w]
  puts $stream "read_db {$db}"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file {$::env(PLATFORM_DIR)/rcx_patterns.rules}"
  puts $stream "write_spef {$spef}"
  close $stream
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $base.tcl >& $base.log
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Slack in ps: the timer's commands return seconds
proc eco_report { title } {
  set line [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $title \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
  utl::info FLW 982 "eco: $line"
  lappend ::gldpc_eco::lines $line
}

# Global routing guides of every signal net, one string a net
proc eco_guides { } {
  set guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set guides [$net getName] [lsort $boxes]
  }
  return $guides
}

# The empty ECO keeps the routing of every net as it found it
if { !$edits } {
  write_def $::env(RESULTS_DIR)/5_4_eco_empty_before.def
}

eco_extract $::env(RESULTS_DIR)/5_3_fillcell.odb $spef
eco_report "routed"

# Slew, capacitance and fanout misses, counted by the timer on the extracted parasitics before
# anything is edited. The fanout count needs report_check_types to set up its check first:
# called on its own it crashed in CheckFanouts::check (signal 11). repair_design itself reads
# no SPEF (EST-0027: it falls back to wire load models), so on run 07's routed database it
# added two buffers for three slew misses that neither the extraction nor sign-off had, and
# the detailed route that followed took the whole design again. It runs only where the
# extraction shows a miss.
report_check_types -max_slew -max_capacitance -max_fanout -violators
set drv [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
set drv_misses [expr {[lindex $drv 0] + [lindex $drv 1] + [lindex $drv 2]}]
set line "extracted: [lindex $drv 0] slew, [lindex $drv 1] capacitance, [lindex $drv 2] fanout violations"
utl::info FLW 989 "eco: $line"
lappend ::gldpc_eco::lines $line

# Give the session the route stage's settings: layer ranges and adjustment, pin access and
# the detailed router's arguments. Without them an empty incremental global route moved the
# guides of 6,390 nets and the detailed route diverged (run 03).
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# Remember every cell with its master and every net's guides, so that only new and resized
# cells move and only the nets that changed are routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set guides_before [eco_guides]
remove_fillers
# Pin access on the cells as they stand, before the incremental route starts: run inside it,
# pin_access marks every net dirty, and global_route -end_incremental then routes all 60,726
# nets again and takes up their wires (run 07's routed database, with no edit made), so the
# detailed route redid the whole design. New cells get their access in the detailed route.
log_cmd pin_access {*}$access_args
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

set port_buffers 0
set split_leaves 0
if { $edits } {
  set split_leaves [clock_split_macro_leaves BUFx12_ASAP7_75t_L clkbuf_eco_split]
  set port_buffers [port_buffer_guard eco_port_buffer]
  global_connect

  # Slew, capacitance and fanout, on the counts taken after the extraction
  if { $drv_misses > 0 } {
    repair_design -verbose
  }
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 \
    -skip_last_gasp -verbose
}
lappend ::gldpc_eco::lines "clock leaves split at a macro: $split_leaves, port buffers added by the guard: $port_buffers"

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
# With edits on and no new or resized cell, the session leaves placement and wires alone.
# The empty ECO (ECO_EDITS=0) still runs the whole path, since it is the test of that path.
set keep_wires [expr {$edits && [llength $changed] == 0}]
set nets [dict create]
set moved 0
if { $keep_wires } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
} else {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take up the wires of every net on a new or resized cell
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
  global_route -end_incremental

  # Take up the wires of every other net whose guides moved, since the detailed router cannot
  # keep a wire that leaves its guides
  set guides_after [eco_guides]
  dict for {name boxes} $guides_after {
    if { [dict exists $nets $name] } {
      continue
    }
    if { ![dict exists $guides_before $name] || [dict get $guides_before $name] ne $boxes } {
      set net [$block findNet $name]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      dict set nets $name $net
      incr moved
    }
  }
}
set bare 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr bare
  }
}
set line "[llength $changed] new or resized cells, [expr {[dict size $nets] - $moved}] nets on them, $moved other nets with moved guides, [dict size $nets] nets taken up, $bare nets without wires before the detailed route"
utl::info FLW 984 "eco: $line"
lappend ::gldpc_eco::lines $line

# Route on the route stage's threads, then repair antennas as the route stage does. A session
# of its own routes the whole design again (1 h 38 min on run 04), so an ECO that changed no
# cell keeps the route stage's wires instead.
set_thread_count $::env(ROUTE_THREADS)
set ::gldpc_eco::routed [clock seconds]
set rounds 0
if { $keep_wires } {
  utl::info FLW 988 "eco: nothing changed, the route stage's wires are kept"
  lappend ::gldpc_eco::lines "nothing changed: the route stage's wires are kept"
} else {
  log_cmd detailed_route {*}$route_args
  while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr rounds
  }
}
set markers 0
if { [file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt] } {
  set stream [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
set elapsed [expr {[clock seconds] - $::gldpc_eco::routed}]
lappend ::gldpc_eco::lines "detailed route: $elapsed s, $rounds antenna rounds, $markers markers left"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set stream [open $report w]
puts $stream [join $::gldpc_eco::lines \n]
close $stream
if { $markers > 0 } {
  utl::error FLW 986 "eco: $markers routing markers left, see $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
}
if { ![design_is_routed] } {
  utl::error FLW 987 "eco: the design has unrouted nets"
}
if { !$edits } {
  write_def $::env(RESULTS_DIR)/5_4_eco_empty_after.def
}

# An ECO that changed no cell hands on the route stage's database file as it is; otherwise
# the written database is extracted for the slack after the ECO
if { $keep_wires } {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $output
  utl::info FLW 990 "eco: nothing changed, 5_3_fillcell.odb copied to [file tail $output]"
} else {
  orfs_write_db $output
  eco_extract $output $spef
}
eco_report "after the ECO"
set elapsed [expr {[clock seconds] - $::gldpc_eco::started}]
lappend ::gldpc_eco::lines "total: $elapsed s"
file delete $spef

set stream [open $report w]
puts $stream [join $::gldpc_eco::lines \n]
close $stream
