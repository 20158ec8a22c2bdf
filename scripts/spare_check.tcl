# Spare cell check

set failures 0
proc verdict { name problems } {
  global failures
  if { [llength $problems] == 0 } {
    puts "spare check: $name ... ok"
    return
  }
  incr failures
  puts "spare check: $name ... FAILED"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if { [llength $problems] > 20 } {
    puts "  and [expr { [llength $problems] - 20 }] more"
  }
}

# Check the inputs
foreach name {DB CHAINS LIST PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "spare check: $name is not set"
    exit 2
  }
}
foreach path [list $::env(DB) $::env(CHAINS)] {
  if { ![file isfile $path] } {
    puts "spare check: missing $path"
    exit 2
  }
}

# Read the ECO's list of used spares
# USED is optional: empty or unset, every spare is checked as unused. Set, the file must be
# readable and name at least one cell, since an empty record more likely means a lost one.
set used_path ""
set used_lines {}
if { [info exists ::env(USED)] && $::env(USED) ne "" } {
  set used_path $::env(USED)
  if { ![file isfile $used_path] } {
    puts "spare check: missing SPARE_USED file $used_path"
    exit 2
  }
  if { [catch { open $used_path } stream] } {
    puts "spare check: cannot read SPARE_USED file $used_path: $stream"
    exit 2
  }
  set text [read $stream]
  close $stream
  set line_number 0
  foreach line [split $text "\n"] {
    incr line_number
    set line [string trim [regsub {#.*$} $line {}]]
    if { $line eq "" } {
      continue
    }
    if { ![regexp {^\S+$} $line] } {
      puts "spare check: cannot parse line $line_number of $used_path, give one instance a line: $line"
      exit 2
    }
    lappend used_lines [list $line_number $line]
  }
  if { [llength $used_lines] == 0 } {
    puts "spare check: $used_path lists no spare cell; leave SPARE_USED empty when the ECO used none"
    exit 2
  }
}
set libraries [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_*.lib*]
if { [llength $libraries] == 0 } {
  puts "spare check: no INVBUF liberty under $::env(PLATFORM_DIR)/lib/NLDM"
  exit 2
}

# Read the design
# One liberty is enough here: setup.tcl sets the layer parasitics, which need a library loaded,
# and nothing in this check times the design.
puts "spare check: reading $::env(DB)"
read_liberty [lindex $libraries 0]
read_db $::env(DB)
source [file join [file dirname [info script]] .. flow setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [lmap value [dict get [floorplan_plan] keepout] { expr { round($value * $dbu) } }]

# Cells of a group: name suffix, master
set group_cells {
  tielo TIELOx1_ASAP7_75t_L inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L nor0 NOR2x1_ASAP7_75t_L
  nor1 NOR2x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L
  xor XOR2x1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L dff0 SDFHx1_ASAP7_75t_L dff1 SDFHx1_ASAP7_75t_L
}
set flop_cells {dff0 dff1}

# Signal pins of a cell: name, direction, net name (empty when open) and terminal
proc signal_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    lappend pins [list [$mterm getName] [$mterm getIoType] [expr { $net eq "NULL" ? "" : [$net getName] }] $iterm]
  }
  return $pins
}

proc is_tie_net { name } {
  return [regexp {^spare_g[0-9]+_lo$} $name]
}

# Collect the groups
# A group is known by any of its cells or by its tie net, so that a group stripped of its
# cells still shows up as one with cells missing.
puts "spare check: collecting the spare cell groups"
set groups [dict create]
set spares {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  if { [regexp {^spare_(g[0-9]+)_([a-z0-9]+)$} $name -> group suffix] && [dict exists $group_cells $suffix] } {
    dict set groups $group $suffix $inst
    lappend spares [list $group $suffix $inst]
  } else {
    lappend strays $name
  }
}
foreach net [$block getNets] {
  if { [regexp {^spare_(g[0-9]+)_lo$} [$net getName] -> group] && ![dict exists $groups $group] } {
    dict set groups $group {}
  }
}
set group_names [lsort -dictionary [dict keys $groups]]
puts "spare check: [llength $group_names] groups, [llength $spares] spare cells"
set problems {}
if { [llength $group_names] == 0 } {
  lappend problems "no spare cell group: no instance or net named spare_gNN_*"
}
verdict "spare cell groups found" $problems

# Check the used list against the groups
set used [dict create]
if { $used_path ne "" } {
  set problems {}
  set cells [dict create]
  foreach spare $spares {
    dict set cells [[lindex $spare 2] getName] [lindex $spare 1]
  }
  foreach entry $used_lines {
    lassign $entry line_number name
    if { ![dict exists $cells $name] } {
      lappend problems "line $line_number: $name is no spare cell of the database"
    } elseif { [dict get $cells $name] eq "tielo" } {
      lappend problems "line $line_number: $name is a group's tie cell, which stays a tie cell"
    } elseif { [dict exists $used $name] } {
      lappend problems "line $line_number: $name listed again, first on line [dict get $used $name]"
    } else {
      dict set used $name $line_number
    }
  }
  puts "spare check: $used_path lists [llength $used_lines] spare cells used by the ECO"
  verdict "SPARE_USED names spare cells of the database, each once" $problems
} else {
  puts "spare check: SPARE_USED not set, every spare checked as unused"
}

# Check each group's cells and masters
set problems {}
set numbers [lsort -integer [lmap group $group_names { scan [string range $group 1 end] %d }]]
if { [llength $numbers] > 0 } {
  set last [lindex $numbers end]
  for { set number 0 } { $number <= $last } { incr number } {
    if { $number ni $numbers } {
      lappend problems [format "group g%02d missing: no cell and no tie net, while the groups run up to g%02d" $number $last]
    }
  }
}
foreach group $group_names {
  set missing {}
  foreach { suffix master_name } $group_cells {
    if { ![dict exists $groups $group $suffix] } {
      lappend missing $suffix
      continue
    }
    set master [[dict get $groups $group $suffix] getMaster]
    if { [$master getName] ne $master_name } {
      lappend problems "spare_${group}_$suffix is [$master getName], not $master_name"
    }
  }
  if { [llength $missing] > 0 } {
    lappend problems "spare_${group}: missing [join $missing {, }]"
  }
}
foreach name $strays {
  lappend problems "$name is named as a spare but is no cell of a group"
}
verdict "every group holds its 13 cells, each of the right master" $problems

# Check placement
set problems {}
foreach spare $spares {
  set inst [lindex $spare 2]
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
}
verdict "every spare cell placed" $problems

# Check the inputs and outputs of every unused spare cell
set input_problems {}
set output_problems {}
foreach spare $spares {
  lassign $spare group suffix inst
  if { [dict exists $used [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName]/[$mterm getName]"
    if { [$mterm getIoType] eq "INPUT" } {
      if { $net eq "NULL" } {
        lappend input_problems "$pin is not connected"
      } elseif { [$net getName] ne "spare_${group}_lo" } {
        lappend input_problems "$pin is on [$net getName]"
      }
    } elseif { $suffix ne "tielo" && $net ne "NULL" } {
      lappend output_problems "$pin drives [$net getName]"
    }
  }
}
verdict "every unused spare input, the flops' D, SI, SE and CLK included, on its group's tie net" $input_problems
verdict "every unused spare output open" $output_problems

# Check that every connected spare is listed
# Connected means an input on any net but the group's tie net, or an output on a net. An open
# input is no connection; the input check above reports it.
set problems {}
foreach spare $spares {
  lassign $spare group suffix inst
  if { $suffix eq "tielo" || [dict exists $used [$inst getName]] } {
    continue
  }
  set reached {}
  foreach pin [signal_pins $inst] {
    lassign $pin pin_name direction net_name
    if { $net_name ne "" && ($direction ne "INPUT" || $net_name ne "spare_${group}_lo") } {
      lappend reached "$pin_name on $net_name"
    }
  }
  if { [llength $reached] > 0 } {
    lappend problems "[$inst getName] is connected but not listed in SPARE_USED: [join $reached {, }]"
  }
}
verdict "every connected spare listed in SPARE_USED" $problems

# Check each used spare's connections
set problems {}
foreach spare $spares {
  lassign $spare group suffix inst
  set name [$inst getName]
  if { ![dict exists $used $name] } {
    continue
  }
  set found {}
  set pin_problems {}
  set tied 1
  foreach pin [signal_pins $inst] {
    lassign $pin pin_name direction net_name iterm
    set net [$iterm getNet]
    if { $direction eq "INPUT" } {
      if { $net_name ne "spare_${group}_lo" } {
        set tied 0
      }
      lappend found "$pin_name [expr { $net_name eq "" ? "open" : "on $net_name" }]"
      if { $net eq "NULL" } {
        lappend pin_problems "$name/$pin_name is not connected"
      } elseif { [$net getSigType] in {POWER GROUND} } {
        lappend pin_problems "$name/$pin_name is on supply net $net_name"
      } elseif { [is_tie_net $net_name] } {
        lappend pin_problems "$name/$pin_name is on tie net $net_name"
      }
      continue
    }
    if { $net eq "NULL" } {
      lappend found "$pin_name open"
      lappend pin_problems "$name/$pin_name is open"
      continue
    }
    set tied 0
    set loads 0
    set drivers {}
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst } {
        continue
      }
      if { [[$other getMTerm] getIoType] eq "OUTPUT" } {
        lappend drivers "[[$other getInst] getName]/[[$other getMTerm] getName]"
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        lappend drivers "port [$bterm getName]"
      } else {
        incr loads
      }
    }
    lappend found "$pin_name on $net_name ($loads [expr { $loads == 1 ? "load" : "loads" }])"
    if { [$net getSigType] in {POWER GROUND} } {
      lappend pin_problems "$name/$pin_name is on supply net $net_name"
    } elseif { $loads == 0 } {
      lappend pin_problems "$name/$pin_name drives $net_name, which has no load"
    }
    if { [llength $drivers] > 0 } {
      lappend pin_problems "$name/$pin_name drives $net_name, also driven by [join $drivers {, }]"
    }
  }
  puts "spare check: used $name [[$inst getMaster] getName]: [join $found {, }]"
  # Report a cell the ECO never reached in one line rather than pin by pin
  if { $tied } {
    lappend problems "$name is listed but still tied: inputs on spare_${group}_lo, output open"
  } else {
    lappend problems {*}$pin_problems
  }
}
if { [dict size $used] > 0 } {
  verdict "every used spare's inputs on signal nets other than the tie nets, its output loaded" $problems
}

# Check that the used spares stay where they were placed
set problems {}
set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr { $value / double($dbu) } }]
foreach spare $spares {
  set inst [lindex $spare 2]
  if { ![dict exists $used [$inst getName]] } {
    continue
  }
  set status [$inst getPlacementStatus]
  if { $status ni {PLACED FIXED} } {
    lappend problems "[$inst getName] is $status, not PLACED or FIXED"
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems [format "%s at %.3f %.3f um reaches outside the core %.3f %.3f %.3f %.3f um" [$inst getName] \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] {*}$core_um]
  }
}
if { [dict size $used] > 0 } {
  verdict "every used spare PLACED or FIXED inside the core" $problems
}

# Check each tie net: the group's TIELOx1 L its only driver, its loads all in the group
set problems {}
foreach group $group_names {
  set net_name "spare_${group}_lo"
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    lappend problems "$net_name is missing"
    continue
  }
  set driven 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if { $pin eq "spare_${group}_tielo/L" } {
      set driven 1
    } elseif { [[$iterm getMTerm] getIoType] ne "INPUT" } {
      lappend problems "$net_name is also driven by $pin"
    } elseif { ![string match spare_${group}_* [$inst getName]] } {
      lappend problems "$net_name reaches $pin, outside its group"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend problems "$net_name reaches port [$bterm getName]"
  }
  if { !$driven } {
    lappend problems "$net_name is not driven by spare_${group}_tielo/L"
  }
}
verdict "every tie net driven by its group's TIELOx1 alone and loaded only in its group" $problems

# Check dont_touch on the gates, the buffer and the tie cell
set problems {}
foreach spare $spares {
  lassign $spare group suffix inst
  if { $suffix ni $flop_cells && ![$inst isDoNotTouch] } {
    lappend problems "[$inst getName] is not dont_touch"
  }
}
foreach group $group_names {
  set net [$block findNet "spare_${group}_lo"]
  if { $net ne "NULL" && ![$net isDoNotTouch] } {
    lappend problems "spare_${group}_lo is not dont_touch"
  }
}
verdict "spare gates, buffers, tie cells and tie nets dont_touch" $problems

# Read the scan chains
puts "spare check: reading $::env(CHAINS)"
set stream [open $::env(CHAINS)]
set lines [split [read $stream] "\n"]
close $stream
set chain_flops [dict create]
set chain_lengths [dict create]
set chain_listed [dict create]
set chain ""
set line_number 0
foreach line $lines {
  incr line_number
  set line [string trim $line]
  if { $line eq "" } {
    continue
  }
  if { [regexp {^chain\s+(\S+)\s+([0-9]+)$} $line -> chain length] } {
    dict set chain_lengths $chain $length
    dict set chain_listed $chain 0
  } elseif { $chain ne "" && [regexp {^\S+$} $line] } {
    dict set chain_flops $line $chain
    dict incr chain_listed $chain
  } else {
    puts "spare check: cannot parse line $line_number of $::env(CHAINS): $line"
    exit 2
  }
}
dict for { chain length } $chain_lengths {
  set listed [dict get $chain_listed $chain]
  if { $length != $listed } {
    puts "spare check: chain $chain in $::env(CHAINS) lists $listed flops, its header says $length"
    exit 2
  }
}
set chain_count [dict size $chain_lengths]
set known 0
foreach name [dict keys $chain_flops] {
  if { [$block findInst $name] ne "NULL" } {
    incr known
  }
}
puts "spare check: $chain_count chains, [dict size $chain_flops] flops, $known of them in the database"
if { $chain_count == 0 || $known == 0 } {
  puts "spare check: $::env(CHAINS) names no flop of this database"
  exit 2
}

# Check that no unused spare flop is on a chain
# A used spare flop may join a chain, which is why the spares are scan flops.
set problems {}
foreach spare $spares {
  set name [[lindex $spare 2] getName]
  if { [dict exists $used $name] } {
    if { [dict exists $chain_flops $name] } {
      puts "spare check: used $name is on chain [dict get $chain_flops $name]"
    }
    continue
  }
  if { [dict exists $chain_flops $name] } {
    lappend problems "$name is on chain [dict get $chain_flops $name]"
  }
}
verdict "no unused spare flop on a scan chain" $problems

# Check the keep-out
lassign $keepout kx0 ky0 kx1 ky1
set problems {}
foreach spare $spares {
  set inst [lindex $spare 2]
  set box [$inst getBBox]
  if { [$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax] } {
    lappend problems [format "%s at %.3f %.3f um overlaps the keep-out" [$inst getName] \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
  }
}
verdict [format "spare cells clear of the keep-out %.3f %.3f %.3f %.3f um" \
  {*}[lmap value $keepout { expr { $value / double($dbu) } }]] $problems

# Collect spare centres and the standard cells to cover
set centres {}
set area 0.0
foreach spare $spares {
  set inst [lindex $spare 2]
  set master [$inst getMaster]
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  if { [$inst getPlacementStatus] ni {NONE UNPLACED} } {
    set box [$inst getBBox]
    lappend centres [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] [$inst getName]]
  }
}
set left_out [dict create macros 0 "fillers and decaps" 0 "well taps" 0 "other types" 0 "no signal pin" 0 unplaced 0]
set signal_pins [dict create]
set die [$block getDieArea]
set bucket [expr { 5 * $dbu }]
set buckets [dict create]
set cell_count 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    dict incr left_out macros
    continue
  }
  if { $type eq "CORE_SPACER" } {
    dict incr left_out "fillers and decaps"
    continue
  }
  if { $type eq "CORE_WELLTAP" } {
    dict incr left_out "well taps"
    continue
  }
  if { ![string match CORE* $type] } {
    dict incr left_out "other types"
    continue
  }
  set master_name [$master getName]
  if { ![dict exists $signal_pins $master_name] } {
    set count 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr count
      }
    }
    dict set signal_pins $master_name $count
  }
  if { [dict get $signal_pins $master_name] == 0 } {
    dict incr left_out "no signal pin"
    continue
  }
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    dict incr left_out unplaced
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict lappend buckets [list [expr { ($x - [$die xMin]) / $bucket }] [expr { ($y - [$die yMin]) / $bucket }]] \
    [list $x $y [$inst getName]]
  incr cell_count
}
puts "spare check: measuring $cell_count standard cells against [llength $centres] spare cells,\
[dict size $buckets] buckets of 5 um"
puts "spare check: left out [join [lmap { kind count } $left_out { string cat "$count $kind" }] {, }]"

# Measure each cell's distance to the nearest spare cell
# Each bucket keeps as candidates only the spares that can be nearest for some point in it: those
# whose nearest distance to the bucket is within the smallest farthest distance of any spare.
set limit [expr { 25 * $dbu }]
set worst_distance -1
set worst ""
set far_cells {}
set done 0
set bucket_count 0
foreach key [dict keys $buckets] {
  lassign $key column row
  set bx0 [expr { [$die xMin] + $column * $bucket }]
  set by0 [expr { [$die yMin] + $row * $bucket }]
  set bx1 [expr { $bx0 + $bucket }]
  set by1 [expr { $by0 + $bucket }]
  set bound ""
  set reach {}
  foreach centre $centres {
    lassign $centre sx sy
    set near [expr { max(0, $bx0 - $sx, $sx - $bx1) + max(0, $by0 - $sy, $sy - $by1) }]
    set far [expr { max(abs($sx - $bx0), abs($sx - $bx1)) + max(abs($sy - $by0), abs($sy - $by1)) }]
    if { $bound eq "" || $far < $bound } {
      set bound $far
    }
    lappend reach $near $centre
  }
  set candidates {}
  foreach { near centre } $reach {
    if { $near <= $bound } {
      lappend candidates $centre
    }
  }
  foreach cell [dict get $buckets $key] {
    lassign $cell x y name
    set best ""
    foreach centre $candidates {
      lassign $centre sx sy
      set distance [expr { abs($sx - $x) + abs($sy - $y) }]
      if { $best eq "" || $distance < $best } {
        set best $distance
        set nearest [lindex $centre 2]
      }
    }
    if { $best eq "" } {
      continue
    }
    if { $best > $worst_distance } {
      set worst_distance $best
      set worst [list $name $x $y $nearest]
    }
    if { $best > $limit } {
      lappend far_cells [list $best $name $x $y $nearest]
    }
    incr done
  }
  if { [incr bucket_count] % 250 == 0 } {
    puts "spare check: $bucket_count of [dict size $buckets] buckets, $done cells measured"
  }
}
set problems {}
foreach entry [lsort -real -decreasing -index 0 $far_cells] {
  lassign $entry distance name x y nearest
  lappend problems [format "%s at %.3f %.3f um: %.2f um to %s" $name \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [expr { $distance / double($dbu) }] $nearest]
}
if { [llength $centres] == 0 } {
  lappend problems "no placed spare cell to measure from"
}
if { $cell_count == 0 } {
  lappend problems "no standard cell to measure"
}
verdict "every standard cell within 25 um (x plus y) of a spare cell" $problems

# Write the spare list for the GDS check
set stream [open $::env(LIST) w]
puts $stream "# Spare cells of [file tail $::env(DB)]: name, master, location x y and size in dbu, orientation"
puts $stream "dbu $dbu"
puts $stream [format "keepout %.3f %.3f %.3f %.3f" {*}[lmap value $keepout { expr { $value / double($dbu) } }]]
foreach spare [lsort -index 0 [lmap spare $spares { list [[lindex $spare 2] getName] [lindex $spare 2] }]] {
  set inst [lindex $spare 1]
  set master [$inst getMaster]
  puts $stream [format "%s %s %d %d %s %d %d" [$inst getName] [$master getName] {*}[$inst getLocation] \
    [$inst getOrient] [$master getWidth] [$master getHeight]]
}
close $stream
puts "spare check: wrote [llength $spares] spare cells to $::env(LIST)"

# Summary
puts [format "spare check: %d groups, %d cells (%d used by the ECO), %.2f um2" [llength $group_names] [llength $spares] \
  [dict size $used] $area]
if { $worst ne "" } {
  lassign $worst name x y nearest
  puts [format "spare check: largest distance %.2f um, %s at %.3f %.3f um, nearest spare %s" \
    [expr { $worst_distance / double($dbu) }] $name [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $nearest]
}
if { $failures > 0 } {
  puts "spare check: $failures check(s) failed"
  exit 1
}
puts "spare check: all passed"
