# High-fanout register cloning

# Loads of a net, seen through any buffers on it
proc clone_loads { net } {
  set leaves {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [expr { [$inst findITerm Y] eq "NULL" ? "NULL" : [[$inst findITerm Y] getNet] }]
    if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && $output ne "NULL"
         && [llength [$output getBTerms]] == 0 } {
      lassign [clone_loads $output] below_leaves below_buffers
      lappend buffers $inst {*}$below_buffers
      lappend leaves {*}$below_leaves
    } else {
      lappend leaves $iterm
    }
  }
  return [list $leaves $buffers]
}

# Worst slack in ps and failing endpoints with their TNS, of the paths through a register's output
proc clone_path_timing { names } {
  set worst 1e30
  set ends [dict create]
  foreach name $names {
    set pin [get_pins $name/QN]
    set worst [expr { min($worst, [get_property $pin slack_max]) }]
    foreach path_end [find_timing_paths -through $pin -path_delay max -slack_max 0 \
                        -endpoint_path_count 1 -group_path_count 100000] {
      set end [get_full_name [$path_end pin]]
      set slack [expr { 1e12 * [$path_end slack] }]
      if { ![dict exists $ends $end] || [dict get $ends $end] > $slack } {
        dict set ends $end $slack
      }
    }
  }
  set tns 0.0
  dict for {end slack} $ends {
    set tns [expr { $tns + $slack }]
  }
  return [list $worst [dict size $ends] $tns]
}

# Clone the scan registers with more than critical_fanout loads whose name matches named or
# whose slack in ps is below slack_margin, one copy for every fanout_limit loads. Each clone
# takes a slice of the loads sorted along their wider spread and stands at its centre. Run on
# global placement, before the chains are stitched, so that the clones join the chains.
proc clone_registers { fanout_limit critical_fanout max_copies named slack_margin report } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set design_before [list [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]

  # Choose the registers
  set chosen {}
  set small {}
  foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getInsts]] {
    set name [$inst getName]
    if { ![string match SDFH* [[$inst getMaster] getName]] || [string match u_reset_sync/* $name]
         || [string match spare_* $name] } {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set count [llength [lindex [clone_loads $net] 0]]
    if { $count <= $critical_fanout } {
      if { [regexp $named $name] } {
        lappend small [list $name $count]
      }
      continue
    }
    set slack [get_property [get_pins $name/QN] slack_max]
    if { [regexp $named $name] || $slack < $slack_margin } {
      set copies [expr { min($max_copies, max(2, ($count + $fanout_limit - 1) / $fanout_limit)) }]
      lappend chosen [list $inst $count $copies [clone_path_timing [list $name]]]
    }
  }
  utl::info FLW 937 "clone: [llength $chosen] registers to clone"

  # Clone each register and split its loads by location
  set added 0
  set dissolved 0
  set rows {}
  foreach entry $chosen {
    lassign $entry inst count copies before
    set name [$inst getName]
    set net [[$inst findITerm QN] getNet]
    lassign [clone_loads $net] leaves buffers

    # Move the loads onto the register's own net and drop the buffers
    foreach leaf $leaves {
      if { [$leaf getNet] ne $net } {
        $leaf disconnect
        $leaf connect $net
      }
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if { [llength [$output getITerms]] == 0 } {
        odb::dbNet_destroy $output
      }
      incr dissolved
    }

    # Sort the loads along their wider spread
    set placed {}
    foreach leaf $leaves {
      lassign [[$leaf getInst] getLocation] x y
      lappend placed [list $x $y "[[$leaf getInst] getName]/[[$leaf getMTerm] getName]" $leaf]
    }
    set xs [lmap item $placed { lindex $item 0 }]
    set ys [lmap item $placed { lindex $item 1 }]
    set axis 0
    if { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] } {
      set axis 1
    }
    set placed [lsort -integer -index $axis [lsort -index 2 $placed]]

    # Keep the slice nearest to the original on it
    set size [expr { ([llength $placed] + $copies - 1) / $copies }]
    lassign [$inst getLocation] home_x home_y
    set slices {}
    set nearest 0
    set best ""
    for { set part 0 } { $part < $copies } { incr part } {
      set slice [lrange $placed [expr { $part * $size }] [expr { ($part + 1) * $size - 1 }]]
      lappend slices $slice
      if { [llength $slice] == 0 } {
        continue
      }
      set center_x [expr { ([lindex $slice 0 0] + [lindex $slice end 0]) / 2 }]
      set center_y [expr { ([lindex $slice 0 1] + [lindex $slice end 1]) / 2 }]
      set distance [expr { abs($center_x - $home_x) + abs($center_y - $home_y) }]
      if { $best eq "" || $distance < $best } {
        set best $distance
        set nearest $part
      }
    }

    # Make the clones
    set names [list $name]
    set index 0
    for { set part 0 } { $part < $copies } { incr part } {
      set slice [lindex $slices $part]
      if { $part == $nearest || [llength $slice] == 0 } {
        continue
      }
      incr index
      set clone [odb::dbInst_create $block [$inst getMaster] "${name}_clone$index"]
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if { $pin_net ne "NULL" && [$iterm isInputSignal] } {
          [$clone findITerm [[$iterm getMTerm] getName]] connect $pin_net
        }
      }
      set clone_net [odb::dbNet_create $block "${name}_clone${index}_qn"]
      [$clone findITerm QN] connect $clone_net
      set sum_x 0
      set sum_y 0
      foreach item $slice {
        set leaf [lindex $item 3]
        $leaf disconnect
        $leaf connect $clone_net
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      $clone setOrient [$inst getOrient]
      $clone setLocation [expr { $sum_x / [llength $slice] }] [expr { $sum_y / [llength $slice] }]
      $clone setPlacementStatus PLACED
      if { [$inst getGroup] ne "NULL" } {
        [$inst getGroup] addInst $clone
      }
      lappend names "${name}_clone$index"
      incr added
    }
    lappend rows [list $name $count [llength $names] $before $names]
  }
  global_connect

  # Measure again on the same placement parasitics
  estimate_parasitics -placement
  set design_after [list [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
  set lines {}
  lappend lines "High-fanout register cloning on global placement, before the chains are stitched"
  lappend lines "cloned above $critical_fanout loads when named or below $slack_margin ps, one copy a $fanout_limit loads, at most $max_copies copies; named: $named"
  lappend lines "slack in ps at the slow corner on placement parasitics with an ideal clock; failing endpoints and their TNS through the register and its clones"
  lappend lines ""
  lappend lines [format "%-52s %5s %6s %9s %9s %6s %6s %10s %10s" register loads copies slack slack_after fail fail_after tns tns_after]
  foreach row $rows {
    lassign $row name count copies before names
    lassign $before slack failing tns
    lassign [clone_path_timing $names] slack_after failing_after tns_after
    lappend lines [format "%-52s %5d %6d %9.1f %9.1f %6d %6d %10.1f %10.1f" [string map {\\ {}} $name] $count \
      $copies $slack $slack_after $failing $failing_after $tns $tns_after]
  }
  lappend lines ""
  lappend lines "registers cloned: [llength $rows], clones added: $added, buffers dissolved: $dissolved"
  set most 0
  foreach item $small {
    set most [expr { max($most, [lindex $item 1]) }]
  }
  lappend lines "named registers left alone with $critical_fanout loads or fewer: [llength $small], at most $most loads"
  lappend lines [format "design: setup WNS %.1f ps TNS %.1f ps before, WNS %.1f ps TNS %.1f ps after" {*}$design_before {*}$design_after]
  set stream [open $report w]
  foreach line $lines {
    puts "clone: $line"
    puts $stream $line
  }
  close $stream

  # Keep the groups for a second measurement once placement is repaired
  set stream [open [file rootname $report].groups w]
  foreach row $rows {
    puts $stream [list [lindex $row 0] [lindex $row 4]]
  }
  close $stream
}

# Append the slack of each cloned group after placement repair to the report
proc clone_report_placed { report } {
  set groups [file rootname $report].groups
  if { ![file exists $groups] } {
    utl::error FLW 940 "clone: no groups file $groups"
  }
  estimate_parasitics -placement
  set stream [open $groups]
  set lines {}
  lappend lines ""
  lappend lines "After placement repair, on the same parasitics and clock"
  lappend lines [format "%-52s %6s %9s %6s %10s" register copies slack fail tns]
  while { [gets $stream entry] >= 0 } {
    lassign $entry name names
    lassign [clone_path_timing $names] slack failing tns
    lappend lines [format "%-52s %6d %9.1f %6d %10.1f" [string map {\\ {}} $name] [llength $names] $slack $failing $tns]
  }
  close $stream
  lappend lines [format "design: setup WNS %.1f ps TNS %.1f ps" [expr { 1e12 * [sta::worst_slack_cmd max] }] \
    [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
  set stream [open $report a]
  foreach line $lines {
    puts "clone: $line"
    puts $stream $line
  }
  close $stream
}
