# Placement gate

set failures 0
proc verdict { name problems } {
  global failures
  if { [llength $problems] == 0 } {
    puts "check: $name ... ok"
    return
  }
  incr failures
  puts "check: $name ... FAILED"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if { [llength $problems] > 20 } {
    puts "  and [expr { [llength $problems] - 20 }] more"
  }
}

foreach name {DB SDC PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    puts "check: $name is not set"
    exit 2
  }
}
foreach path [list $::env(DB) $::env(SDC)] {
  if { ![file exists $path] } {
    puts "check: missing $path"
    exit 2
  }
}

# Read the design at the slow corner
puts "check: reading $::env(DB)"
set libraries [concat [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_*.lib*] \
  [glob $::env(PLATFORM_DIR)/lib/NLDM/{fakeram_256x128,fakeregfile_128x64}.lib]]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DB)
source [file join [file dirname [info script]] .. flow setup.tcl]

# Record each query in the constraints that matches nothing
set unmatched {}
proc checked_query { command args } {
  set result [::unchecked_$command {*}$args]
  if { [llength $result] == 0 && "-quiet" ni $args } {
    lappend ::unmatched "$command $args"
  }
  return $result
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::unchecked_$command
  interp alias {} ::$command {} checked_query $command
}
puts "check: reading $::env(SDC)"
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  interp alias {} ::$command {}
  rename ::unchecked_$command ::$command
}
verdict "every constraint in [file tail $::env(SDC)] matches an object" $unmatched

# Check that every endpoint is constrained
set report [file join [pwd] check_setup.[pid].txt]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set stream [open $report]
set lines [split [string trim [read $stream]] "\n"]
close $stream
file delete $report

# Leave out the spare flops, whose clock pins are tied low, by name. Any other unclocked pin
# keeps its section, and a section whose pin list does not match its count fails.
set kept {}
set spare_pins 0
set index 0
while { $index < [llength $lines] } {
  set line [lindex $lines $index]
  incr index
  if { ![regexp {^Warning: There (?:are|is) ([0-9]+) unclocked register/latch pins?\.$} $line -> count] } {
    if { $line ne "" } {
      lappend kept $line
    }
    continue
  }
  set others {}
  set listed 0
  while { $index < [llength $lines] && [regexp {^\s+(\S+)$} [lindex $lines $index] -> pin] } {
    incr index
    incr listed
    if { [regexp {^spare_g[0-9]+_dff[01]/CLK$} $pin] } {
      incr spare_pins
    } else {
      lappend others "  $pin"
    }
  }
  if { $listed != $count } {
    lappend kept "unparsed: '$line' lists $listed pins"
  } elseif { [llength $others] > 0 } {
    lappend kept "Warning: [llength $others] unclocked register/latch pins besides the spare flops" {*}$others
  }
}
puts "check: $spare_pins spare flop clock pins, tied low, left out of the unclocked list"
verdict "every endpoint constrained, clocked once, no loop" $kept

# Check the macros: placed, inside the die, on the grid, clear of each other and of hard blockages
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 6 } {
  lappend problems "expected 6 macros, found [llength $macros]"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend problems "$name leaves the die"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid || $y % $grid } {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if { [string compare [$other getName] $name] > 0 } {
      set obox [$other getBBox]
      if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] || [$blockage getMaxDensity] > 0 } {
      continue
    }
    set bbox [$blockage getBBox]
    if { [$box xMin] < [$bbox xMax] && [$bbox xMin] < [$box xMax] && [$box yMin] < [$bbox yMax] && [$bbox yMin] < [$box yMax] } {
      lappend problems "$name lies in a placement blockage"
    }
  }
}
verdict "macros placed legally" $problems

# Check that every supply pin is on its net, and that each grid reaches its pins and the macros.
# Connect the cells that placement added by the database's rules first, as the flow does later.
# Cells are not legalized yet, so their rail contacts are left to the placement checks.
global_connect
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif { [$net getSigType] ne $type } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    lappend problems "$net_name: $message"
  }
}
verdict "supplies connected" $problems

if { $failures > 0 } {
  puts "check: $failures check(s) failed"
  exit 1
}
puts "check: all passed"
