# Metal-only ECO 2 on ECO 1's final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set ::clock_tree_built 1
read_sdc $::env(GLDPC_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_eco2.spef
namespace eval ::eco2 {}
set ::eco2::started [clock seconds]
set ::eco2::lines {}

proc eco2_note { line } {
  utl::info FLW 980 "eco2: $line"
  lappend ::eco2::lines $line
  set stream [open $::env(REPORTS_DIR)/5_eco2.rpt w]
  puts $stream [join $::eco2::lines \n]
  close $stream
}

# Patch table
#
# The configuration and iteration flags of both slots take the flags of a frame that a first
# beat cuts short. With D the flop's next state in ECO 1's netlist (which already holds the
# enable, the first beat and the slot), Q the flop's output and F = beat_framing, the next
# state becomes D | F & Q. The patched RTL's synthesis folds the term into the hold path
# instead (the flop keeps Q unless the enable is set and F is not), the same function by
# sign-off's equivalence check. The flops have only QN, no spare
# input may be tied high and no spare gives a non-inverting AND-OR, so each flop takes one
# inverting gate and an inverter:
#   AOI22 (A1 = F, A2 = Q, B1 = B2 = D) gives !(D | F & Q), and
#   OAI22 (A1 = B1 = D, A2 = F, B2 = Q) gives !((D | F) & (D | Q)), the same,
# each followed by an inverter into the flop's D. Group g51 stands 6 um north of the parser's
# flags and group g46 14 um south; a group has one AOI22, one OAI22 and two inverters.
#
# flop                        spare             function             pin  net
set patch {
  {frame_flags[1]$_DFFE_PP_}  spare_g51_aoi22   {!(A1 A2 + B1 B2)}   A1   F
  {frame_flags[1]$_DFFE_PP_}  spare_g51_aoi22   {!(A1 A2 + B1 B2)}   A2   Q
  {frame_flags[1]$_DFFE_PP_}  spare_g51_aoi22   {!(A1 A2 + B1 B2)}   B1   D
  {frame_flags[1]$_DFFE_PP_}  spare_g51_aoi22   {!(A1 A2 + B1 B2)}   B2   D
  {frame_flags[1]$_DFFE_PP_}  spare_g51_aoi22   {!(A1 A2 + B1 B2)}   Y    N
  {frame_flags[1]$_DFFE_PP_}  spare_g51_inv0    {!A}                 A    N
  {frame_flags[1]$_DFFE_PP_}  spare_g51_inv0    {!A}                 Y    NEXT
  {frame_flags[4]$_DFFE_PP_}  spare_g51_oai22   {!((A1+A2)(B1+B2))}  A1   D
  {frame_flags[4]$_DFFE_PP_}  spare_g51_oai22   {!((A1+A2)(B1+B2))}  A2   F
  {frame_flags[4]$_DFFE_PP_}  spare_g51_oai22   {!((A1+A2)(B1+B2))}  B1   D
  {frame_flags[4]$_DFFE_PP_}  spare_g51_oai22   {!((A1+A2)(B1+B2))}  B2   Q
  {frame_flags[4]$_DFFE_PP_}  spare_g51_oai22   {!((A1+A2)(B1+B2))}  Y    N
  {frame_flags[4]$_DFFE_PP_}  spare_g51_inv1    {!A}                 A    N
  {frame_flags[4]$_DFFE_PP_}  spare_g51_inv1    {!A}                 Y    NEXT
  {frame_flags[2]$_DFFE_PP_}  spare_g46_aoi22   {!(A1 A2 + B1 B2)}   A1   F
  {frame_flags[2]$_DFFE_PP_}  spare_g46_aoi22   {!(A1 A2 + B1 B2)}   A2   Q
  {frame_flags[2]$_DFFE_PP_}  spare_g46_aoi22   {!(A1 A2 + B1 B2)}   B1   D
  {frame_flags[2]$_DFFE_PP_}  spare_g46_aoi22   {!(A1 A2 + B1 B2)}   B2   D
  {frame_flags[2]$_DFFE_PP_}  spare_g46_aoi22   {!(A1 A2 + B1 B2)}   Y    N
  {frame_flags[2]$_DFFE_PP_}  spare_g46_inv0    {!A}                 A    N
  {frame_flags[2]$_DFFE_PP_}  spare_g46_inv0    {!A}                 Y    NEXT
  {frame_flags[5]$_DFFE_PP_}  spare_g46_oai22   {!((A1+A2)(B1+B2))}  A1   D
  {frame_flags[5]$_DFFE_PP_}  spare_g46_oai22   {!((A1+A2)(B1+B2))}  A2   F
  {frame_flags[5]$_DFFE_PP_}  spare_g46_oai22   {!((A1+A2)(B1+B2))}  B1   D
  {frame_flags[5]$_DFFE_PP_}  spare_g46_oai22   {!((A1+A2)(B1+B2))}  B2   Q
  {frame_flags[5]$_DFFE_PP_}  spare_g46_oai22   {!((A1+A2)(B1+B2))}  Y    N
  {frame_flags[5]$_DFFE_PP_}  spare_g46_inv1    {!A}                 A    N
  {frame_flags[5]$_DFFE_PP_}  spare_g46_inv1    {!A}                 Y    NEXT
}

# Find the flops and their nets, and stop on anything that differs from the table's netlist
set framing [$block findNet beat_framing]
if { $framing eq "NULL" } {
  utl::error FLW 981 "eco2: no net beat_framing"
}
set flops [dict create]
foreach {flop spare function pin net} $patch {
  if { [dict exists $flops $flop] } {
    continue
  }
  set name "u_cfg/[string map {[ \\[ ] \\]} $flop]"
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L" } {
    utl::error FLW 982 "eco2: no scan flop $name"
  }
  regexp {^(frame_flags\[[0-9]\])} $flop -> q_name
  set q_net [$block findNet [string map {[ \\[ ] \\]} $q_name]]
  set d_term [$inst findITerm D]
  if { $q_net eq "NULL" } {
    utl::error FLW 983 "eco2: no net $q_name"
  }
  set q_driver [$q_net getFirstOutput]
  if { $q_driver eq "NULL" || [[[$q_driver getInst] findITerm A] getNet] ne [[$inst findITerm QN] getNet] } {
    utl::error FLW 983 "eco2: $q_name is not the inverted QN of $name"
  }
  dict set flops $flop [dict create inst $inst D [$d_term getNet] Q $q_net F $framing \
    label [string map {[ _ ] {}} $q_name]]
  eco2_note "$name: D [[$d_term getNet] getName], Q [$q_net getName], F beat_framing"
}

# Check the used-spare list against the table
set used {}
foreach {flop spare function pin net} $patch {
  if { $spare ni $used } {
    lappend used $spare
  }
}
set listed {}
set stream [open $::env(ECO2_DIR)/used_spares.txt]
foreach line [split [read $stream] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if { $line ne "" } {
    lappend listed $line
  }
}
close $stream
if { [lsort $listed] ne [lsort $used] } {
  utl::error FLW 984 "eco2: used_spares.txt lists {$listed}, the patch table uses {$used}"
}

# Changed pins before the ECO: each flop's D, the drivers of D, Q and beat_framing
set changed_pins {}
dict for {flop nets} $flops {
  lappend changed_pins "[[dict get $nets inst] getName]/D"
  foreach key {D Q} {
    set driver [[dict get $nets $key] getFirstOutput]
    lappend changed_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
}
set driver [$framing getFirstOutput]
lappend changed_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"

# Extract a database file in a session of its own, as ECO 1 does
proc eco2_extract { db spef } {
  set base [file rootname $spef]_extract
  set stream [open $base.tcl w]
  puts $stream "read_db {$db}"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file {$::env(PLATFORM_DIR)/rcx_patterns.rules}"
  puts $stream "write_spef {$spef}"
  close $stream
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $base.tcl >& $base.log
}

# Slack at the changed pins in sign-off's modes, one session a mode and corner
proc eco2_pin_slack { title db pins } {
  set pin_file $::env(REPORTS_DIR)/5_eco2_pins_$title.txt
  set stream [open $pin_file w]
  puts $stream [join $pins \n]
  close $stream
  set jobs {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set base $::env(REPORTS_DIR)/5_eco2_${title}_${mode}_$corner
      set libs $::env(ECO2_[string toupper $corner]_LIBS)
      lappend jobs "env DB='$db' SPEF='$::spef' SDC='$::env(GLDPC_CONSTRAINTS)/$mode.sdc' PINS='$pin_file'\
        LIBS='$libs' MODE=$mode CORNER=$corner REPORT='$base.txt' GLDPC_FLOW_DIR='$::env(GLDPC_FLOW_DIR)'\
        '$::env(OPENROAD_EXE)' -no_init -exit -threads 1 '$::env(ECO2_DIR)/eco2_slack.tcl' > '$base.log' 2>&1 &"
    }
  }
  exec sh -c "[join $jobs \n]\nwait"
  set worst {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set stream [open $::env(REPORTS_DIR)/5_eco2_${title}_${mode}_$corner.txt]
      set lines [split [string trim [read $stream]] \n]
      close $stream
      if { [llength $lines] != [llength $pins] + 1 } {
        utl::error FLW 985 "eco2: slack report $title $mode $corner has [llength $lines] lines for [llength $pins] pins"
      }
      lassign [lindex $lines 0] - - design_setup design_hold
      eco2_note "$title, $mode at $corner: design setup $design_setup ps, hold $design_hold ps"
      foreach line [lrange $lines 1 end] {
        lassign $line pin setup hold
        eco2_note [format "  %-44s setup %8s ps  hold %8s ps" $pin $setup $hold]
        foreach value [list $setup $hold] {
          if { [string is double -strict $value] && ($worst eq "" || $value < $worst) } {
            set worst $value
          }
        }
      }
    }
  }
  return $worst
}

eco2_extract $::env(RESULTS_DIR)/5_0_start.odb $spef
eco2_pin_slack before $::env(RESULTS_DIR)/5_0_start.odb $changed_pins

# Record every cell, to show afterwards that none was added, removed, resized or moved
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# Guides of every signal net, one string a net
proc eco2_guides { } {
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

source $::env(GLDPC_FLOW_DIR)/route_layers.tcl
set guides_before [eco2_guides]
global_route -start_incremental

# Check each used spare as the base left it: placed, every input on its group's tie net, output open
set touched [dict create]
set tie_nets [dict create]
foreach spare $used {
  set inst [$block findInst $spare]
  if { $inst eq "NULL" || ![$inst isPlaced] } {
    utl::error FLW 986 "eco2: spare $spare is missing or not placed"
  }
  regexp {^(spare_g[0-9]+)_} $spare -> group
  set tie [$block findNet ${group}_lo]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne $tie } {
      utl::error FLW 987 "eco2: $spare/[[$iterm getMTerm] getName] is not on ${group}_lo"
    }
    if { [$iterm isOutputSignal] && $net ne "NULL" } {
      utl::error FLW 988 "eco2: $spare/[[$iterm getMTerm] getName] is already connected"
    }
  }
  dict set tie_nets [$tie getName] $tie
}

# Release dont_touch on the used spares and their tie nets only
foreach spare $used {
  [$block findInst $spare] setDoNotTouch 0
}
dict for {name tie} $tie_nets {
  $tie setDoNotTouch 0
  dict set touched $name $tie
}

# Reconnect the spares by the table, and move each flop's D onto its inverter's output
set new_nets [dict create]
foreach {flop spare function pin net} $patch {
  set nets [dict get $flops $flop]
  set label [dict get $nets label]
  if { $net in {N NEXT} } {
    set key $label/$net
    if { ![dict exists $new_nets $key] } {
      set suffix [expr {$net eq "N" ? "n" : "next"}]
      dict set new_nets $key [odb::dbNet_create $block "eco2_${label}_$suffix"]
    }
    set target [dict get $new_nets $key]
  } else {
    set target [dict get $nets $net]
  }
  set iterm [[$block findInst $spare] findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 989 "eco2: $spare has no pin $pin"
  }
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $target
  dict set touched [$target getName] $target
  eco2_note [format "%-17s %-18s %-3s %s" $spare $function $pin [$target getName]]
}
dict for {flop nets} $flops {
  set d_term [[dict get $nets inst] findITerm D]
  $d_term disconnect
  $d_term connect [dict get $new_nets [dict get $nets label]/NEXT]
  dict set touched [[dict get $nets D] getName] [dict get $nets D]
  dict set touched [[dict get $nets Q] getName] [dict get $nets Q]
  eco2_note "[[dict get $nets inst] getName]/D moved from [[dict get $nets D] getName] to eco2_[dict get $nets label]_next"
}
dict set touched beat_framing $framing

# Set dont_touch again
foreach spare $used {
  [$block findInst $spare] setDoNotTouch 1
}
dict for {name tie} $tie_nets {
  $tie setDoNotTouch 1
}

# Take up the touched nets' wires, and route them globally
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
eco2_note "[dict size $touched] nets touched by the patch, [dict size $new_nets] of them new"
global_route -end_incremental

# Take up the wires of every other net whose guides moved
set moved_guides 0
dict for {name boxes} [eco2_guides] {
  if { [dict exists $touched $name] } {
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
eco2_note "$moved_guides other nets with moved guides taken up"

# Check the patched paths on global-route parasitics; a miss is mended by another spare
estimate_parasitics -global_routing
set estimate [lmap pin $changed_pins {get_property [get_pins $pin] slack_max}]
eco2_note "before the detailed route, worst setup slack at the start's changed pins: [format %.1f [tcl::mathfunc::min {*}$estimate]] ps (global-route estimate)"

# Route on the whole die, as ECO 1 does. No antenna repair: a diode would add a cell.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco2_drc.rpt
set_thread_count $::env(ROUTE_THREADS)
set routed_at [clock seconds]
log_cmd detailed_route {*}$route_args
set markers 0
if { [file exists $::env(REPORTS_DIR)/5_eco2_drc.rpt] } {
  set stream [open $::env(REPORTS_DIR)/5_eco2_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
set antenna_nets [check_antennas]
eco2_note "detailed route: [expr {[clock seconds] - $routed_at}] s, $markers markers left, antenna check [expr {$antenna_nets ? {failed} : {clean}}]"

# Compare every cell with the start
set added 0
set removed 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient status
  if { [[$inst getMaster] getName] ne $master } {
    incr resized
  }
  if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status } {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]
eco2_note "cells: [dict size $start_cells] at the start, $added added, $removed removed, $resized resized, $moved moved"

if { $added || $removed || $resized || $moved } {
  utl::error FLW 990 "eco2: the patch changed cells"
}
if { $markers > 0 } {
  utl::error FLW 991 "eco2: $markers routing markers left, see $::env(REPORTS_DIR)/5_eco2_drc.rpt"
}
if { $antenna_nets } {
  utl::error FLW 992 "eco2: antenna violations after the route, which no diode may mend here"
}
if { ![design_is_routed] } {
  utl::error FLW 993 "eco2: the design has unrouted nets"
}

# Write the result, extract it in a session of its own and check the changed pins again
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
foreach spare $used {
  set inst [$block findInst $spare]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      lappend changed_pins "$spare/[[$iterm getMTerm] getName]"
    }
  }
}
eco2_extract $::env(RESULTS_DIR)/5_route.odb $spef
set worst [eco2_pin_slack after $::env(RESULTS_DIR)/5_route.odb $changed_pins]
eco2_note "worst slack at a changed pin after the ECO, setup or hold in both modes and corners: $worst ps"
eco2_note "total: [expr {[clock seconds] - $::eco2::started}] s"
if { $worst eq "" || $worst < 0 } {
  utl::error FLW 994 "eco2: negative or missing slack at a changed pin, see $::env(REPORTS_DIR)/5_eco2.rpt"
}
file delete $spef
