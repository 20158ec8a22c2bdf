# Scan insertion

# Replace each plain flop by its scan twin, keeping name, place and nets.
# Call it from POST_FLOORPLAN_TCL, or right after the synthesized netlist is loaded:
#   source [file join [file dirname [info script]] scan.tcl]
#   scan_swap_flops
# scan_replace fails on ASAP7, so the swap is done in odb. The reset synchronizer keeps its
# asynchronous flops, which have no scan twin, and test_mode bypasses it.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    if {[string match u_reset_sync/* $name]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
      utl::error FLW 901 "scan: no scan twin for $master at $name"
    }

    # Record the connections before the old cell goes
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    $scan_inst setOrient $orient
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    if {$status ne "NONE"} {
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }

  # Connect the new cells' supplies, where the grid's rules exist already
  global_connect

  # Check that only the synchronizer stays off the chains
  set kept {}
  set stray {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      continue
    }
    if {[string match SDFH* $master]} {
      continue
    }
    if {[string match u_reset_sync/* [$inst getName]]} {
      lappend kept "[$inst getName] ($master)"
    } else {
      lappend stray "[$inst getName] ($master)"
    }
  }
  utl::info FLW 902 "scan: $swapped flops swapped to SDFH, [llength $kept] left off the chains"
  foreach entry $kept {
    utl::info FLW 903 "scan: off chain $entry, reset synchronizer with asynchronous reset, bypassed by test_mode"
  }
  if {[llength $stray] > 0} {
    foreach entry [lrange $stray 0 19] {
      utl::warn FLW 908 "scan: no scan twin for $entry"
    }
    utl::error FLW 909 "scan: [llength $stray] flops outside the reset synchronizer stay off the chains"
  }
  if {[llength $kept] != 2} {
    utl::error FLW 910 "scan: expected the reset synchronizer's two flops off the chains, found [llength $kept]"
  }
}

# Remove the tie that drives a scan output net, with the buffers between them.
# A tie or buffer that still drives other loads stays.
proc scan_drop_tie {port_net} {
  set net $port_net
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|INV|HB)} $master]} {
      utl::error FLW 907 "scan: [$port_net getName] is driven by [$inst getName] ($master), not by a tie"
    }
    set input_net NULL
    if {![string match TIE* $master]} {
      set input_net [[$inst findITerm A] getNet]
    }
    $driver disconnect
    if {$net ne $port_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    if {$input_net eq "NULL"} {
      return
    }
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set net $input_net
  }
}

# Drive the scan enables from the enable net through a balanced buffer tree: the pins are split
# in halves across the longer side of their box until each group holds at most fanout, each
# group gets a buffer at its centre, and the buffers' inputs are grouped the same way, level by
# level, until the enable net itself drives at most fanout. Every pin then sees the same number
# of buffers, with short wires below each.
proc scan_enable_split {members fanout} {
  if {[llength $members] <= $fanout} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
            [scan_enable_split [lrange $sorted $half end] $fanout]]
}

proc scan_enable_tree {enable_net iterms fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set members {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend members [list $iterm $x $y]
  }
  set level 0
  set buffers 0
  while {[llength $members] > $fanout} {
    set master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : ($level == 1 ? "BUFx8_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L")}]]
    set next {}
    set index 0
    foreach group [scan_enable_split $members $fanout] {
      set sx 0
      set sy 0
      foreach member $group {
        incr sx [lindex $member 1]
        incr sy [lindex $member 2]
      }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      set name "scan_en_buffer_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm Y] connect $net
      foreach member $group {
        set iterm [lindex $member 0]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set members $next
    incr level
  }
  foreach member $members {
    set iterm [lindex $member 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $enable_net
  }
  utl::info FLW 907 "scan: enable tree of $level levels and $buffers buffers for [llength $iterms] scan enables"
}

# Stitch the scan flops into balanced chains in serpentine placement order, and write
# the chains to chain_file, each as "chain INDEX LENGTH" and its flops from scan_in to scan_out.
# Call it from POST_GLOBAL_PLACE_TCL, after scan_swap_flops has run:
#   source [file join [file dirname [info script]] scan.tcl]
#   scan_stitch_chains 16 5.4 $::env(RESULTS_DIR)/scan_chains.txt
proc scan_stitch_chains {chain_count band_um chain_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int($band_um * $dbu)}]

  # Collect scan flops by band, then by x, alternating direction
  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
      utl::error FLW 911 "scan: [$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  set total [llength $ordered]
  if {$total < $chain_count} {
    utl::error FLW 904 "scan: $total scan flops for $chain_count chains"
  }
  set base [expr {$total / $chain_count}]
  set extra [expr {$total % $chain_count}]

  # Tie every scan enable to scan_en only now, because one net on every flop pulls the
  # global placement together and made it diverge. Placement repair then buffers it.
  set enable_term [$block findBTerm scan_en]
  if {$enable_term eq "NULL"} {
    utl::error FLW 900 "scan: no port scan_en"
  }
  set enable [$enable_term getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_term connect $enable
  }

  set enables {}
  foreach entry $ordered {
    lappend enables [[lindex $entry 3] findITerm SE]
  }
  scan_enable_tree $enable $enables 24

  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set chains {}
  set index 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]

    # Start the chain at its scan_in port
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      utl::error FLW 912 "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_term connect $previous
    }

    # Link each flop's SI to the previous QN
    set names {}
    for {set step 0} {$step < $length} {incr step} {
      set inst [lindex $ordered $index 3]
      incr index
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__qn"]
        $qn connect $previous
      }
      lappend names [$inst getName]
    }

    # Drive scan_out from the chain's last flop, in place of the RTL's tie.
    # A port net that also feeds other pins keeps its driver, and the port gets a net of its own.
    set out_net [$out_term getNet]
    if {$out_net ne "NULL" && ([llength [$out_net getBTerms]] > 1 || [llength [$out_net getITerms]] > 1)} {
      $out_term disconnect
      set out_net NULL
    }
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out_$chain"]
      $out_term connect $out_net
    }
    scan_drop_tie $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $ordered [expr {$index - 1}] 3] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend chains $chain $names
    utl::info FLW 905 "scan: chain $chain has $length flops"
  }

  # Connect the scan_out buffers' supplies
  global_connect
  utl::info FLW 906 "scan: $total flops stitched into $chain_count chains"

  # Write the chain description
  set stream [open $chain_file w]
  foreach {chain names} $chains {
    puts $stream "chain $chain [llength $names]"
    foreach name $names {
      puts $stream $name
    }
  }
  close $stream
  utl::info FLW 913 "scan: chains written to $chain_file"
}

# Stitch the chains again once the clock tree is built, in clock-leaf order: the flops of one
# leaf net follow each other, so that nearly every link joins two flops of one branch and sees
# only that branch's small skew as hold. The leaf nets are visited in serpentine order of their
# flops' centre, and the flops of a leaf in serpentine placement order. The chains keep their
# ports and lengths: each starts on the net that fed its first scan input and ends on its
# scan_out buffer. Call it from POST_CTS_TCL before timing repair:
#   scan_restitch_by_leaf 16 10.8 $::env(RESULTS_DIR)/scan_chains.txt
proc scan_restitch_by_leaf {chain_count band_um chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int($band_um * $dbu)}]

  # Chain heads and tails as the flow left them
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
      utl::error FLW 914 "scan: no net on scan_in\[$chain\]"
    }
    # Follow the port through its buffers to the net that feeds a scan input
    set net [$in_term getNet]
    set head ""
    for {set step 0} {$step < 8 && $head eq ""} {incr step} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set head $net
          break
        }
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$head eq ""} {
        if {$next eq "" || $next eq "NULL"} {
          break
        }
        set net $next
      }
    }
    if {$head eq ""} {
      utl::error FLW 915 "scan: scan_in\[$chain\] reaches no scan input"
    }
    set tail [$block findInst "scan_out_buffer_$chain"]
    if {$tail eq "NULL"} {
      utl::error FLW 916 "scan: no scan_out_buffer_$chain"
    }
    lappend heads $head
    lappend tails $tail
  }

  # Group the scan flops by the net on their clock pin
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      utl::error FLW 917 "scan: [$inst getName] has no clock"
    }
    lassign [$inst getLocation] x y
    dict lappend groups [$clock getName] [list $x $y [$inst getName] $inst]
  }

  # Order the groups by their centre, and the flops inside each, in serpentine bands
  set keyed {}
  dict for {name members} $groups {
    set sx 0
    set sy 0
    foreach member $members {
      incr sx [lindex $member 0]
      incr sy [lindex $member 1]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    set row [expr {$cy / (4 * $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$cx : $cx}] $name]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    set flops {}
    foreach member [dict get $groups [lindex $entry 2]] {
      lassign $member x y name inst
      set row [expr {$y / $band}]
      lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $name $inst]
    }
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]] {
      lappend ordered [lindex $flop 3]
    }
  }
  set total [llength $ordered]
  set base [expr {$total / $chain_count}]
  set extra [expr {$total % $chain_count}]

  # Take every scan input off its net, and drop buffers left driving nothing
  set dangling {}
  foreach inst $ordered {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      $si disconnect
      lappend dangling $net
    }
  }
  set removed 0
  while {[llength $dangling] > 0} {
    set net [lindex $dangling 0]
    set dangling [lrange $dangling 1 end]
    # Keep the chain heads: a port buffer's output drives only the first scan input
    if {[llength [$net getBTerms]] > 0 || $net in $heads} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst getName] in [lmap tail $tails {$tail getName}]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend dangling $input
    }
  }

  # Link the chains again
  set index 0
  set links 0
  set crossings 0
  set stream [open $chain_file w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set previous [lindex $heads $chain]
    set previous_clock ""
    puts $stream "chain $chain $length"
    for {set step 0} {$step < $length} {incr step} {
      set inst [lindex $ordered $index]
      incr index
      [$inst findITerm SI] connect $previous
      set clock [[[$inst findITerm CLK] getNet] getName]
      if {$step > 0} {
        incr links
        if {$clock ne $previous_clock} {
          incr crossings
        }
      }
      set previous_clock $clock
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__qn"]
        $qn connect $previous
      }
      puts $stream [$inst getName]
    }
    set tail [lindex $tails $chain]
    set a [$tail findITerm A]
    $a disconnect
    $a connect $previous
    lassign [$inst getLocation] x y
    $tail setLocation $x $y
  }
  close $stream
  utl::info FLW 918 "scan: $total flops stitched again into $chain_count chains by clock leaf, $crossings of $links links between leaves, $removed buffers removed"
  utl::info FLW 913 "scan: chains written to $chain_file"
}
