# ECO on the routed database

# Read the route stage's result; the finish stage takes 5_route.odb from here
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

# Slack in ps: the timer's commands return seconds
proc eco_report { title } {
  utl::info FLW 982 [format "eco: %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $title \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
}

eco_extract $spef
eco_report "routed"

# Remember every cell with its master, so that only new and resized cells move and only
# their nets are routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# A buffer at every signal port: repair can take a port's buffer away (run 02 lost four on
# scan inputs), so put one back where a port meets logic directly
proc eco_buffer_ports { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$net getSigType] eq "CLOCK" } {
      continue
    }
    lassign [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]] x y
    set name "eco_port_buffer_$added"
    if { [$bterm getIoType] eq "INPUT" } {
      set bare 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
          set bare 1
        }
      }
      if { !$bare } {
        continue
      }
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block "${name}_net"]
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $out
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
    } else {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block "${name}_net"]
      $bterm disconnect
      $bterm connect $out
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 985 "eco: buffer $name on port [$bterm getName]"
    incr added
  }
  return $added
}
set port_buffers [eco_buffer_ports]
global_connect

# Slew, capacitance and fanout on the extracted parasitics, then timing
repair_design -verbose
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
