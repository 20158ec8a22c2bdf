# Functional ECO 1 on release 1.0's final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set ::clock_tree_built 1
read_sdc $::env(GLDPC_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set report $::env(REPORTS_DIR)/5_eco1.rpt
set spef $::env(RESULTS_DIR)/5_eco1.spef
namespace eval ::eco1 {}
set ::eco1::started [clock seconds]
set ::eco1::lines {}
set ::eco1::ports [get_ports {dec_data* dec_sof dec_eof dec_valid stat_valid stat_word*}]

proc eco1_note { line } {
  utl::info FLW 970 "eco1: $line"
  lappend ::eco1::lines $line
  set stream [open $::env(REPORTS_DIR)/5_eco1.rpt w]
  puts $stream [join $::eco1::lines \n]
  close $stream
}

# Extract a database file in a session of its own, as the release's ECO stage does, since an
# in-session extraction orders the wires that it reads and the GDS then loses end extensions
proc eco1_extract { db spef } {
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

# Slack of the design and of the decoded-output ports, in ps
proc eco1_slack { title } {
  eco1_note [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $title \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
  foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -to $::eco1::ports -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $::eco1::ports -path_delay min -corner $corner] 0] slack]
    eco1_note [format "%s, output ports at %s: setup slack %.1f ps, hold slack %.1f ps" $title $corner \
      $setup $hold]
  }
}

# Physical-only cells, which give way to the new cells
proc eco1_is_fill { inst } {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

eco1_extract $::env(RESULTS_DIR)/5_0_start.odb $spef
eco1_slack "release 1.0"

# Lock every start cell, so that only the new cells are placed
set start_status [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  if { [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}
set start_cells [dict size $start_status]

# Global routing guides of every signal net, one string a net
proc eco1_guides { } {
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

# Give the session the route stage's layers and adjustments
source $::env(GLDPC_FLOW_DIR)/route_layers.tcl
set guides_before [eco1_guides]
global_route -start_incremental

# Gate each port bit between its output register and its port buffer
set gate_master [$db findMaster $::env(ECO1_GATE_CELL)]
set tree_master [$db findMaster $::env(ECO1_TREE_CELL)]
set new_cells {}
set touched [dict create]
set targets [dict create]
proc eco1_touch { net } {
  dict set ::touched [$net getName] $net
}
foreach {valid pattern} {dec_valid {^dec_(data\[[0-9]+\]|sof|eof)$} stat_valid {^stat_word\[[0-9]+\]$}} {
  set valid_buffer [[[$block findBTerm $valid] getNet] getFirstOutput]
  set valid_net [[[$valid_buffer getInst] findITerm A] getNet]
  eco1_touch $valid_net

  # Order the port buffers along their longer spread, and split them between the two tree
  # buffers
  set buffers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![regexp $pattern $name] } {
      continue
    }
    set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
    lassign [$port_buffer getLocation] x y
    lappend buffers [list $x $y $name $port_buffer]
  }
  set xs [lmap entry $buffers {lindex $entry 0}]
  set ys [lmap entry $buffers {lindex $entry 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set buffers [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $buffers]]
  set half [expr {([llength $buffers] + 1) / 2}]
  set groups [list [lrange $buffers 0 [expr {$half - 1}]] [lrange $buffers $half end]]

  # Put both tree buffers beside the valid's gating cell, which then drives three short
  # inputs, and let the buffers drive the long wires: placed at their loads' centre instead,
  # the status tree left the gating cell 10.5 fF of wire and missed by 9 ps at SS
  set gating [[$valid_net getFirstOutput] getInst]
  lassign [$gating getLocation] driver_x driver_y

  # Build each half: a tree buffer, then a gate a port
  set index 0
  foreach group $groups {
    set tree_name "eco1_${valid}_tree_$index"
    set tree [odb::dbInst_create $block $tree_master $tree_name]
    set tree_net [odb::dbNet_create $block "${tree_name}_net"]
    [$tree findITerm A] connect $valid_net
    [$tree findITerm Y] connect $tree_net
    eco1_touch $tree_net
    dict set targets $tree_name [list $driver_x $driver_y]
    lappend new_cells $tree

    foreach entry $group {
      lassign $entry x y name port_buffer
      set suffix [string map {[ _ ] {}} $name]
      set gate_name "eco1_gate_$suffix"
      set gate [odb::dbInst_create $block $gate_master $gate_name]
      set gate_net [odb::dbNet_create $block "${gate_name}_net"]
      set data_net [[$port_buffer findITerm A] getNet]
      [$port_buffer findITerm A] disconnect
      [$gate findITerm A] connect $data_net
      [$gate findITerm B] connect $tree_net
      [$gate findITerm Y] connect $gate_net
      [$port_buffer findITerm A] connect $gate_net
      eco1_touch $data_net
      eco1_touch $gate_net
      dict set targets $gate_name [list $x $y]
      lappend new_cells $gate
    }
    incr index
  }
  eco1_note "$valid: [llength $buffers] gates behind [llength $groups] tree buffers of $::env(ECO1_TREE_CELL)"
}

# Rows by height, and the runs of physical-only cells in each, where a new cell may go
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y [$row getOrient]
}
set fill_cells [dict create]
set occupied [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set row_y [$box yMin]
  if { ![dict exists $rows $row_y] } {
    continue
  }
  if { [eco1_is_fill $inst] } {
    dict lappend fill_cells $row_y [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {row_y cells} $fill_cells {
  dict set fill_cells $row_y [lsort -integer -index 0 $cells]
}

# Place each new cell on the run of fill nearest its target, and remove the fill under it
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed {}
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y cells} $fill_cells {
    set distance_y [expr {abs($row_y - $target_y)}]
    if { $distance_y > 8 * $row_height } {
      continue
    }
    set run_start ""
    set run_end ""
    foreach entry [concat $cells [list {"" "" ""}]] {
      lassign $entry x_min x_max
      if { $x_min ne "" && $run_end ne "" && $x_min == $run_end } {
        set run_end $x_max
        continue
      }
      if { $run_start ne "" && $run_end - $run_start >= $width } {
        set x [expr {max($run_start, min($target_x, $run_end - $width))}]
        set x [expr {$run_start + (($x - $run_start) / $site_width) * $site_width}]
        set cost [expr {abs($x - $target_x) + $distance_y}]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $x $row_y]
        }
      }
      set run_start $x_min
      set run_end $x_max
    }
  }
  if { $best eq "" } {
    utl::error FLW 971 "eco1: no free run for [$inst getName] near $target_x $target_y"
  }
  lassign $best cost x row_y
  set kept {}
  foreach entry [dict get $fill_cells $row_y] {
    lassign $entry x_min x_max fill
    if { $x_max > $x && $x_min < $x + $width } {
      lappend removed [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $entry
    }
  }
  dict set fill_cells $row_y $kept
  $inst setOrient [dict get $rows $row_y]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}
global_connect
eco1_note "[llength $new_cells] new cells placed, [llength $removed] fill cells removed under them"

# Legalize with every start cell locked; the new cells already stand on free sites
detailed_placement
check_placement -verbose

# Take up the wires of the nets that the patch touches, and route them globally
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
eco1_note "[dict size $touched] nets touched by the patch"

global_route -end_incremental

# Check the new paths on global-route parasitics before any detailed route, and repair only
# if they miss, in one more incremental round, so that one detailed route serves
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
set drv [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
set port_slack [get_property [lindex [find_timing_paths -to $::eco1::ports -path_delay max] 0] slack]
eco1_note [format "before the route: %d slew, capacitance or fanout misses, output port setup slack %.1f ps" \
  $drv $port_slack]
if { $drv > 0 || $port_slack < 0 } {
  global_route -start_incremental
  set before_repair [dict create]
  foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
  }
  repair_design -verbose
  repair_timing -setup -setup_margin 0 -verbose
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before_repair $name] && [dict get $before_repair $name] eq [[$inst getMaster] getName] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        eco1_touch $net
        if { [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  eco1_note "repair run before the detailed route, [dict size $::touched] nets touched"
}

# Take up the wires of every other net whose guides moved, since the detailed router cannot
# keep a wire that leaves its guides
set moved_guides 0
dict for {name boxes} [eco1_guides] {
  if { [dict exists $::touched $name] } {
    continue
  }
  if { ![dict exists $guides_before $name] || [dict get $guides_before $name] ne $boxes } {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr moved_guides
  }
}
set bare 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr bare
  }
}
eco1_note "$moved_guides other nets with moved guides taken up, $bare nets without wires before the detailed route"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt

# Route on the whole die, and repeat for antennas as the route stage does. Holding the other
# nets as special wires routed only the patch in 5 to 19 min, but the router does not check
# corner spacing or end-of-line keep-out against special wires, and sign-off's routing
# check then found 8 to 11 such violations beside the rerouted nets (runs eco1_01, eco1_02).
set_thread_count $::env(ROUTE_THREADS)
set routed_at [clock seconds]
set rounds 0
log_cmd detailed_route {*}$route_args
while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr rounds
}
set markers 0
if { [file exists $::env(REPORTS_DIR)/5_eco1_drc.rpt] } {
  set stream [open $::env(REPORTS_DIR)/5_eco1_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
eco1_note "detailed route: [expr {[clock seconds] - $routed_at}] s, $rounds antenna rounds, $markers markers left"

# Fill the gaps left beside the new cells, and give back the start cells' status
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [$inst getPlacementStatus] ne $status } {
    $inst setPlacementStatus $status
  }
}
check_placement
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_place $name] } {
    incr added
  } elseif { [dict get $start_place $name] ne [list [$inst getLocation] [$inst getOrient]] } {
    incr moved
  }
}
eco1_note "cells: $start_cells at the start, [llength $removed] fill cells removed, $added added, $moved start cells moved"

if { $markers > 0 } {
  utl::error FLW 972 "eco1: $markers routing markers left, see $::env(REPORTS_DIR)/5_eco1_drc.rpt"
}
if { ![design_is_routed] } {
  utl::error FLW 973 "eco1: the design has unrouted nets"
}

# Write the result, then extract it in a session of its own and check the slack, in the flow's
# constraints here and in sign-off's modes, one session a mode and corner
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco1_extract $::env(RESULTS_DIR)/5_route.odb $spef
eco1_slack "after ECO 1"
set jobs {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set base $::env(REPORTS_DIR)/5_eco1_${mode}_$corner
    set libs $::env(ECO1_[string toupper $corner]_LIBS)
    lappend jobs "env DB='$::env(RESULTS_DIR)/5_route.odb' SPEF='$spef' SDC='$::env(GLDPC_CONSTRAINTS)/$mode.sdc'\
      LIBS='$libs' MODE=$mode CORNER=$corner REPORT='$base.txt' GLDPC_FLOW_DIR='$::env(GLDPC_FLOW_DIR)'\
      '$::env(OPENROAD_EXE)' -no_init -exit -threads 1 '$::env(ECO1_DIR)/eco1_slack.tcl' > '$base.log' 2>&1 &"
  }
}
exec sh -c "[join $jobs \n]\nwait"
set negative 0
foreach mode {func shift} {
  foreach corner {slow fast} {
    set stream [open $::env(REPORTS_DIR)/5_eco1_${mode}_$corner.txt]
    lassign [read $stream] name at setup port_setup hold port_hold
    close $stream
    eco1_note "after ECO 1, $mode at $corner: setup $setup ps (output ports $port_setup ps), hold $hold ps (output ports $port_hold ps)"
    if { $setup < 0 || $hold < 0 } {
      incr negative
    }
  }
}
eco1_note "total: [expr {[clock seconds] - $::eco1::started}] s"
if { $negative > 0 } {
  utl::error FLW 974 "eco1: negative slack after the ECO in sign-off's modes, see $::env(REPORTS_DIR)/5_eco1_*.log"
}
file delete $spef
