# Spare cell groups for metal-only ECOs
#
# Each group holds two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one XOR2x1,
# one BUFx2 and two SDFHx1, all LVT, with its own TIELOx1 driving every input of the group
# (the flops' D, SI, SE and CLK included). Outputs stay open. Instances are named
# spare_<group>_<cell>, the tie net spare_<group>_lo.
#
# Called from POST_GLOBAL_PLACE_TCL after register cloning and before the chains are stitched,
# so that the placement repair and the legalizer take the groups in with the logic. The groups
# stand on a grid over the standard-cell area, found by query from the rows, the macros with
# their halo and the keep-out (see spare_plan below for the rules).

namespace eval spares {
  # Cells of a group, in placement order over two rows: name, master
  variable cells {
    { tielo TIELOx1 } { inv0 INVx2 } { inv1 INVx2 } { nand0 NAND2x1 } { nand1 NAND2x1 }
    { nor0 NOR2x1 } { nor1 NOR2x1 } { buf BUFx2 }
    { aoi22 AOI22x1 } { oai22 OAI22x1 } { xor XOR2x1 } { dff0 SDFHx1 } { dff1 SDFHx1 }
  }
  # Cells in the first row; the rest go in the row below
  variable first_row 8
}

# Blocked boxes in dbu: each macro grown by the rows' halo, and the keep-out
proc spares::blocked_boxes { halo_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr { round($halo_um * $dbu) }]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                          [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }] [$inst getName]]
    }
  }
  set plan [floorplan_plan]
  lappend boxes [concat [lmap value [dict get $plan keepout] { expr { round($value * $dbu) } }] keep-out]
  return $boxes
}

proc spares::inside { x y box } {
  lassign $box x0 y0 x1 y1
  return [expr { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 }]
}

# Free means inside a row and outside every blocked box. Rows are cut at the macros' halo and
# are absent from the keep-out, so the rows alone nearly decide it.
proc spares::is_free { x y rows boxes } {
  foreach box $boxes {
    if { [inside $x $y $box] } {
      return 0
    }
  }
  foreach row $rows {
    if { [inside $x $y $row] } {
      return 1
    }
  }
  return 0
}

# Free spans of a row in dbu: the row minus the blocked boxes
proc spares::row_spans { row boxes } {
  lassign $row rx0 ry0 rx1 ry1
  set spans [list [list $rx0 $rx1]]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $by1 <= $ry0 || $by0 >= $ry1 } {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span s0 s1
      if { $bx1 <= $s0 || $bx0 >= $s1 } {
        lappend cut $span
        continue
      }
      if { $bx0 > $s0 } {
        lappend cut [list $s0 $bx0]
      }
      if { $bx1 < $s1 } {
        lappend cut [list $bx1 $s1]
      }
    }
    set spans $cut
  }
  return $spans
}

# The nearest free site to a point, by Manhattan distance, at the middle of its row
proc spares::nearest_free { x y rows boxes } {
  set best ""
  set best_distance 0
  foreach row $rows {
    set ry [expr { ([lindex $row 1] + [lindex $row 3]) / 2 }]
    foreach span [row_spans $row $boxes] {
      lassign $span s0 s1
      set sx [expr { min(max($x, $s0), $s1) }]
      set distance [expr { abs($sx - $x) + abs($ry - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best [list $sx $ry]
        set best_distance $distance
      }
    }
  }
  return $best
}

# The free span nearest to x in the row that holds y, or an empty list
proc spares::span_at { x y rows boxes } {
  set best ""
  set best_distance 0
  foreach row $rows {
    if { $y < [lindex $row 1] || $y >= [lindex $row 3] } {
      continue
    }
    foreach span [row_spans $row $boxes] {
      lassign $span s0 s1
      set distance [expr { $x < $s0 ? $s0 - $x : ($x > $s1 ? $x - $s1 : 0) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $span
        set best_distance $distance
      }
    }
  }
  return $best
}

proc spares::near_group { x y points limit } {
  foreach point $points {
    lassign $point px py
    if { abs($px - $x) + abs($py - $y) <= $limit } {
      return 1
    }
  }
  return 0
}

# The group points in dbu, each with the rule that placed it:
#  1. a group on the axis of each SRAM channel (the gap between two macros of the SRAM row),
#     at every grid row that crosses the channel;
#  2. a grid of pitch_um from the core origin plus half a pitch, each point on a free site;
#  3. a grid point on a macro, its halo or the keep-out moves to the nearest free site, unless a
#     group already stands within merge_um (x plus y) of that site;
#  4. along each core edge that the grid leaves more than edge_um away, a point at every grid
#     column or row, on the nearest free site, unless a group stands within merge_um of it.
proc spares::spare_plan { pitch_um merge_um edge_um halo_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr { round($pitch_um * $dbu) }]
  set merge [expr { round($merge_um * $dbu) }]
  set edge [expr { round($edge_um * $dbu) }]
  set boxes [blocked_boxes $halo_um]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Grid columns and rows
  set xs {}
  for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x < [$core xMax] } { incr x $pitch } {
    lappend xs $x
  }
  set ys {}
  for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { incr y $pitch } {
    lappend ys $y
  }

  set points {}
  # 1. SRAM channels: gaps between the row's macros, with no macro between them
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set macros [lsort -integer -index 0 $macros]
  foreach left $macros {
    lassign $left lx0 ly0 lx1 ly1
    set right ""
    foreach other $macros {
      lassign $other ox0 oy0 ox1 oy1
      # Overlapping in y, to the east (abutting counts), nearest
      if { $ox0 >= $lx1 && $oy0 < $ly1 && $oy1 > $ly0 && ($right eq "" || $ox0 < [lindex $right 0]) } {
        set right $other
      }
    }
    if { $right eq "" } {
      continue
    }
    lassign $right rx0 ry0 rx1 ry1
    set gap [expr { $rx0 - $lx1 }]
    if { $gap <= 0 || $gap > 2 * $pitch } {
      continue
    }
    set axis [expr { ($lx1 + $rx0) / 2 }]
    set bottom [expr { max($ly0, $ry0) }]
    set top [expr { min($ly1, $ry1) }]
    foreach y $ys {
      if { $y >= $bottom && $y <= $top } {
        set site [nearest_free $axis $y $rows $boxes]
        if { $site ne "" } {
          lappend points [list {*}$site channel]
        }
      }
    }
  }

  # 2. and 3. The grid
  set moved {}
  foreach y $ys {
    foreach x $xs {
      if { [is_free $x $y $rows $boxes] } {
        if { ![near_group $x $y $points $merge] } {
          lappend points [list $x $y grid]
        }
      } else {
        lappend moved [list $x $y]
      }
    }
  }
  foreach point $moved {
    set site [nearest_free {*}$point $rows $boxes]
    if { $site ne "" && ![near_group {*}$site $points $merge] } {
      lappend points [list {*}$site moved]
    }
  }

  # 4. Core edges the grid leaves more than edge_um away
  set edges {}
  if { [lindex $xs 0] - [$core xMin] > $edge } {
    foreach y $ys { lappend edges [list [$core xMin] $y] }
  }
  if { [$core xMax] - [lindex $xs end] > $edge } {
    foreach y $ys { lappend edges [list [$core xMax] $y] }
  }
  if { [lindex $ys 0] - [$core yMin] > $edge } {
    foreach x $xs { lappend edges [list $x [$core yMin]] }
  }
  if { [$core yMax] - [lindex $ys end] > $edge } {
    foreach x $xs { lappend edges [list $x [$core yMax]] }
  }
  foreach point $edges {
    set site [nearest_free {*}$point $rows $boxes]
    if { $site ne "" && ![near_group {*}$site $points $merge] } {
      lappend points [list {*}$site edge]
    }
  }
  return $points
}

# Make one group around a point (dbu): cells side by side in two rows centred on the point, each
# input on the group's tie net. Gates, the buffer and the tie cell are dont_touch; the flops are
# not, since a dont_touch flop stops the tree builder.
proc spares::make_group { name x y rows boxes } {
  variable cells
  variable first_row
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set lines [list [lrange $cells 0 [expr { $first_row - 1 }]] [lrange $cells $first_row end]]

  set tie_net [odb::dbNet_create $block "spare_${name}_lo"]
  set made {}
  set row_index 0
  foreach line $lines {
    set width 0
    foreach cell $line {
      incr width [[$db findMaster [lindex $cell 1]_ASAP7_75t_L] getWidth]
    }
    set cx [expr { $x - $width / 2 }]
    set cy [expr { (($y / $row_height) - $row_index) * $row_height }]

    # Keep the row of cells inside its free span, since a point moved to the end of a span
    # would leave half the group over a macro's halo or the keep-out
    set span [span_at $x [expr { $cy + $row_height / 2 }] $rows $boxes]
    if { $span ne "" } {
      set cx [expr { min(max($cx, [lindex $span 0]), [lindex $span 1] - $width) }]
    }
    set cx [expr { ($cx / $site_width) * $site_width }]
    if { $span ne "" && $cx < [lindex $span 0] } {
      incr cx $site_width
    }
    foreach cell $line {
      lassign $cell suffix kind
      set master [$db findMaster ${kind}_ASAP7_75t_L]
      if { $master eq "NULL" } {
        utl::error FLW 960 "spares: no master ${kind}_ASAP7_75t_L"
      }
      set inst [odb::dbInst_create $block $master "spare_${name}_${suffix}"]
      if { $inst eq "NULL" } {
        utl::error FLW 961 "spares: cannot create spare_${name}_${suffix}"
      }
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        if { [$mterm getIoType] eq "INPUT" } {
          [$inst findITerm [$mterm getName]] connect $tie_net
        } elseif { $kind eq "TIELOx1" } {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setOrient R0
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      incr cx [$master getWidth]
      lappend made $inst
    }
    incr row_index
  }
  # Keep the tie net from buffering and splitting by any repair
  $tie_net setDoNotTouch 1
  return $made
}

# Create every group, report the plan to a file, and return the number of groups
proc spares::insert { pitch_um merge_um edge_um halo_um report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [spare_plan $pitch_um $merge_um $edge_um $halo_um]
  set boxes [blocked_boxes $halo_um]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Order the groups south to north, west to east, and number them
  set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
  set lines {}
  lappend lines "Spare cell groups: grid pitch $pitch_um um from the core origin plus half a pitch,\
merge distance $merge_um um, edge distance $edge_um um, macro halo $halo_um um"
  lappend lines [format "%-6s %9s %9s %-8s" group x_um y_um rule]
  set count 0
  set spares {}
  set cell_count 0
  set area 0.0
  set rules [dict create channel 0 grid 0 moved 0 edge 0]
  foreach point $points {
    lassign $point x y rule
    set name [format "g%02d" $count]
    set group [make_group $name $x $y $rows $boxes]
    foreach inst $group {
      set master [$inst getMaster]
      incr cell_count
      set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
    }
    lappend spares {*}$group
    dict incr rules $rule
    lappend lines [format "%-6s %9.3f %9.3f %-8s" $name [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $rule]
    incr count
  }
  # Supplies first: global_connect skips dont_touch cells. Then keep the gates, buffers and tie
  # cells through every repair; the flops stay free for the tree builder.
  global_connect
  foreach inst $spares {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }

  # Distance of every other placed standard cell's centre to the nearest group point, at global
  # placement; the final check measures to the group's nearest cell
  set worst 0
  set worst_name ""
  set worst_at ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match spare_* [$inst getName]] || [$master getType] ne "CORE" } {
      continue
    }
    set box [$inst getBBox]
    set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set nearest ""
    foreach point $points {
      set distance [expr { abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_name [$inst getName]
      set worst_at [format "%.2f %.2f" [expr { $cx / double($dbu) }] [expr { $cy / double($dbu) }]]
    }
  }
  lappend lines ""
  lappend lines [format "groups: %d (channel %d, grid %d, moved %d, edge %d), cells: %d, area: %.1f um2" \
    $count [dict get $rules channel] [dict get $rules grid] [dict get $rules moved] [dict get $rules edge] $cell_count $area]
  lappend lines [format "largest distance of a cell centre to a group point at global placement: %.2f um, %s" \
    [expr { $worst / double($dbu) }] "$worst_name at $worst_at um"]
  set stream [open $report w]
  foreach line $lines {
    puts "spares: $line"
    puts $stream $line
  }
  close $stream
  return $count
}
