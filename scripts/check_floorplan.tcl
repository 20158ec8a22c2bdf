# Floorplan targets

set failures 0
proc verdict { name problems } {
  global failures
  if { [llength $problems] == 0 } {
    puts "floorplan: $name ... ok"
    return
  }
  incr failures
  puts "floorplan: $name ... FAILED"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if { [llength $problems] > 20 } {
    puts "  and [expr { [llength $problems] - 20 }] more"
  }
}

foreach name {DESIGN SYNTH_STAT CONFIG PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    puts "floorplan: $name is not set"
    exit 2
  }
}
foreach path [list $::env(DESIGN) $::env(SYNTH_STAT) $::env(CONFIG)] {
  if { ![file exists $path] } {
    puts "floorplan: missing $path"
    exit 2
  }
}
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir outline.tcl]

# Read the placed design, from a database or from a DEF
puts "floorplan: reading $::env(DESIGN)"
if { [file extension $::env(DESIGN)] eq ".def" } {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
      $::env(PLATFORM_DIR)/lef/{fakeram_256x128,fakeregfile_128x64}.lef] {
    read_lef $lef
  }
  read_def $::env(DESIGN)
} else {
  read_db $::env(DESIGN)
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
source [file join $flow_dir setup.tcl]
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set plan [floorplan_plan]
set width [dict get $plan width]
set height [dict get $plan height]
lassign [dict get $plan core] core_x1 core_y1 core_x2 core_y2
proc microns { box } {
  global dbu
  return [list [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]]
}
proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}
set core_width [expr { $core_x2 - $core_x1 }]
set core_height [expr { $core_y2 - $core_y1 }]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $width $height $core_width $core_height]

# Outline: die and core 1.25:1, with the synthesized cells and macros at 54% of the core
set problems {}
foreach {name ratio} [list die [expr { $width / $height }] core [expr { $core_width / $core_height }]] {
  if { abs($ratio - $aspect) > 0.005 * $aspect } {
    lappend problems [format "%s aspect %.4f, not %.2f" $name $ratio $aspect]
  }
}
lassign [synthesized_area $::env(SYNTH_STAT) $::env(PLATFORM_DIR)] cell_area macro_area
set start [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]
puts [format "floorplan: synthesized cells %.1f um2 and macros %.1f um2 fill %.2f%% of the core" $cell_area $macro_area [expr { 100 * $start }]]
if { abs($start - $utilization) > 0.005 } {
  lappend problems [format "starting utilization %.2f%%, not %.0f%% +- 0.5" [expr { 100 * $start }] [expr { 100 * $utilization }]]
}
verdict "outline" $problems

# Keep-out: no cell, row, pin, obstruction gap or supply shape on M1 to M4
set problems {}
set keepout [dict get $plan keepout]
foreach inst [$block getInsts] {
  if { [overlaps [microns [$inst getBBox]] $keepout] } {
    lappend problems "cell [$inst getName] in the keep-out"
  }
}
foreach row [$block getRows] {
  if { [overlaps [microns [$row getBBox]] $keepout] } {
    lappend problems "row [$row getName] runs into the keep-out"
  }
}
set low_layers {M1 M2 M3 M4}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        set via [$wire getTechVia]
        if { $via eq "NULL" } {
          set via [$wire getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if { [$layer getName] in $low_layers && [overlaps [microns $wire] $keepout] } {
        lappend problems "[$net getName] has a [$layer getName] shape in the keep-out"
      }
    }
  }
}
foreach layer_name $low_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq $layer_name && [microns $box] eq $keepout } {
      set covered 1
    }
  }
  if { !$covered } {
    lappend problems "no $layer_name obstruction over the keep-out"
  }
}
verdict "keep-out at [format {%.2f %.2f %.2f %.2f} {*}$keepout] um" $problems

# Pins: each interface on its edge, on M7 or below
set sram_y [lindex [dict get $plan sram u_chan0.u_mem] 1]
set keepout_y [lindex $keepout 1]
set problems {}
set edge_count [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  switch -regexp -- $name {
    {^llr_} { set edge west }
    {^(dec|stat)_} { set edge east }
    default { set edge south }
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    lappend problems "$name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      lassign [microns $box] x1 y1 x2 y2
      set layer [[$box getTechLayer] getName]
      if { [scan $layer M%d level] != 1 || $level > 7 } {
        lappend problems "$name on $layer"
      }
      set ok [switch $edge {
        west { expr { $x1 <= 0.001 && $y2 <= $sram_y } }
        east { expr { $x2 >= $width - 0.001 && $y2 <= $keepout_y } }
        south { expr { $y1 <= 0.001 } }
      }]
      if { !$ok } {
        lappend problems [format "%s at %.2f %.2f is off its %s edge" $name $x1 $y1 $edge]
      }
    }
  }
  dict incr edge_count $edge
}
verdict "pins: [dict get $edge_count west] west, [dict get $edge_count east] east, [dict get $edge_count south] south" $problems

# Supply pins on M9 only
set problems {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    lappend problems "no $net_name pin"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if { [lsort -unique $layers] ne "M9" } {
    lappend problems "$net_name pins on [lsort -unique $layers]"
  }
}
verdict "supply pins on M9" $problems

# Macros: the SRAM pairs flush with the north edge, the lane stores flush with the south edge
set problems {}
set srams [instances_of fakeram_256x128]
set order {}
foreach inst $srams {
  lappend order [list [lindex [microns [$inst getBBox]] 0] $inst]
}
set expected {u_chan0 MY u_chan1 R0 u_ext_a MY u_ext_b R0}
set previous_east $core_x1
set index 0
foreach entry [lsort -real -index 0 $order] {
  set inst [lindex $entry 1]
  lassign [lrange $expected [expr { 2 * $index }] [expr { 2 * $index + 1 }]] path orient
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  if { ![regexp "(^|\[./\])$path\[./\]u_mem\$" [$inst getName]] } {
    lappend problems "SRAM $index from the west is [$inst getName], not $path"
  }
  if { [$inst getOrient] ne $orient } {
    lappend problems "[$inst getName] is [$inst getOrient], not $orient"
  }
  if { $core_y2 - $y2 > 0.05 || $y2 > $core_y2 } {
    lappend problems [format "%s stands %.3f um below the north edge" [$inst getName] [expr { $core_y2 - $y2 }]]
  }
  set gap [expr { $x1 - $previous_east }]
  set wanted [expr { $index % 2 ? 14.0 : 0.0 }]
  if { abs($gap - $wanted) > 0.1 } {
    lappend problems [format "%.2f um west of %s, not %.1f" $gap [$inst getName] $wanted]
  }
  set previous_east $x2
  incr index
}
if { $index != 4 } {
  lappend problems "expected 4 SRAMs, found $index"
}
if { abs($previous_east - $core_x1 - 95.0) > 1.0 } {
  lappend problems [format "SRAM row ends %.2f um from the west edge, not about 95" [expr { $previous_east - $core_x1 }]]
}
set boundary [dict get $plan lane_boundary]
foreach inst [instances_of fakeregfile_128x64] {
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  if { $y1 < $core_y1 || $y1 - $core_y1 > 0.05 } {
    lappend problems [format "%s stands %.3f um above the south edge" [$inst getName] [expr { $y1 - $core_y1 }]]
  }
  set inside [expr { [regexp {u_lane0[./]} [$inst getName]] ? $x2 <= $boundary : $x1 >= $boundary }]
  if { !$inside } {
    lappend problems "[$inst getName] is not under its lane"
  }
}
verdict "macros" $problems

# Routing layers: signals up to M7
set problems {}
set stream [open $::env(CONFIG)]
set config [read $stream]
close $stream
if { ![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer] || $top_layer ne "M7" } {
  lappend problems "MAX_ROUTING_LAYER is not M7 in $::env(CONFIG)"
}
verdict "signal layers M1 to M7" $problems

# Densities: both lanes below 60% and within 8 points of each other, counting the cells that
# placement and repair put there, not the fillers and decaps of the fill step
proc fill_area { boxes } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set area 0.0
  foreach inst [$block getInsts] {
    if { ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
      continue
    }
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set width [expr { min($x2, [$bbox xMax] / $dbu) - max($x1, [$bbox xMin] / $dbu) }]
      set height [expr { min($y2, [$bbox yMax] / $dbu) - max($y1, [$bbox yMin] / $dbu) }]
      if { $width > 0 && $height > 0 } {
        set area [expr { $area + $width * $height }]
      }
    }
  }
  return $area
}
set problems {}
set densities [dict create]
foreach lane {u_lane0 u_lane1} {
  set boxes [dict get $plan lanes $lane]
  lassign [box_density $boxes] cells free density
  set fill [fill_area $boxes]
  if { $fill > 0 } {
    puts [format "floorplan: %s holds %.1f um2 of fillers and decaps, left out" $lane $fill]
    set cells [expr { $cells - $fill }]
    set density [expr { $cells / $free }]
  }
  dict set densities $lane $density
  puts [format "floorplan: %s %.1f um2 of cells in %.1f um2, %.1f%%" $lane $cells $free [expr { 100 * $density }]]
  if { $density >= 0.60 } {
    lappend problems [format "%s at %.1f%%" $lane [expr { 100 * $density }]]
  }
}
if { abs([dict get $densities u_lane0] - [dict get $densities u_lane1]) > 0.08 } {
  lappend problems "lane densities differ by more than 8 points"
}
verdict "lane densities" $problems

# Scan chains, once they are stitched, followed from each scan input through buffers to a scan output
proc chain_next { net } {
  set flop ""
  set end 0
  set frontier [list $net]
  set seen {}
  while { [llength $frontier] > 0 } {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if { $net in $seen } {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        set end 1
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        set flop $inst
      } elseif { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return [list $flop $end]
}
if { [info exists ::env(CHAINS)] } {
  set problems {}
  set lengths {}
  foreach bterm [$block getBTerms] {
    if { ![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL" } {
      continue
    }
    set net [$bterm getNet]
    set length 0
    while { 1 } {
      lassign [chain_next $net] flop end
      if { $end || $flop eq "" } {
        break
      }
      incr length
      set output [$flop findITerm QN]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        break
      }
      set net [$output getNet]
    }
    if { $length > 0 && $end } {
      lappend lengths $length
    } elseif { $length > 0 } {
      lappend problems "the chain from [$bterm getName] ends after $length flops without reaching a scan output"
    }
  }
  puts "floorplan: chain lengths [lsort -integer $lengths]"
  if { [llength $lengths] != $::env(CHAINS) } {
    lappend problems "[llength $lengths] chains, not $::env(CHAINS)"
  }
  verdict "scan chains" $problems
} else {
  puts "floorplan: scan chains not judged, CHAINS is not set"
}

if { $failures > 0 } {
  puts "floorplan: $failures check(s) failed"
  exit 1
}
puts "floorplan: all passed"
