# Bad inputs for the spare check

# Check the inputs
foreach name {DB CHAINS CASE OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "make bad: $name is not set"
    exit 2
  }
}
foreach path [list $::env(DB) $::env(CHAINS)] {
  if { ![file isfile $path] } {
    puts "make bad: missing $path"
    exit 2
  }
}

puts "make bad: reading $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    puts "make bad: no instance $name"
    exit 2
  }
  return $inst
}

# Move a pin to another net, or off any net when net is NULL
# Clear dont_touch on the cell and both nets for the move, since the database refuses to rewire
# them, and set it back after.
proc rewire { inst pin net } {
  set iterm [$inst findITerm $pin]
  set nets [lsearch -all -inline -not -exact [list [$iterm getNet] $net] NULL]
  set touched [lmap object [concat $inst $nets] { $object isDoNotTouch }]
  foreach object [concat $inst $nets] {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  if { $net ne "NULL" } {
    $iterm connect $net
  }
  foreach object [concat $inst $nets] flag $touched {
    $object setDoNotTouch $flag
  }
}

# Ordinary nets to hang spares on, each as the driver's centre and the net
# A net qualifies when one ordinary cell drives it, at least two inputs of other ordinary cells
# load it, none of them a clock pin, and it is no clock, supply, port or dont_touch net.
proc ordinary_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver ""
    set loads 0
    set fit 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set mterm [$iterm getMTerm]
      if { [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch] } {
        set fit 0
      } elseif { [$mterm getIoType] eq "OUTPUT" } {
        set fit [expr { $fit && $driver eq "" }]
        set driver $inst
      } elseif { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK" } {
        set fit 0
      } else {
        incr loads
      }
    }
    if { $fit && $driver ne "" && $loads >= 2 } {
      set box [$driver getBBox]
      lappend found [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $net]
    }
  }
  return $found
}

# Take the count ordinary nets nearest a cell that no earlier call took
set candidates ""
set taken [dict create]
proc nearest_nets { inst count } {
  global candidates taken
  if { $candidates eq "" } {
    set candidates [ordinary_nets]
    puts "make bad: [llength $candidates] ordinary nets to reconnect spares to"
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set ranked [lsort -integer -index 0 [lmap entry $candidates {
    list [expr { abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y) }] [lindex $entry 2]
  }]]
  set nets {}
  foreach entry $ranked {
    set net [lindex $entry 1]
    if { ![dict exists $taken $net] } {
      dict set taken $net 1
      lappend nets $net
      if { [llength $nets] == $count } {
        return $nets
      }
    }
  }
  puts "make bad: fewer than $count ordinary nets left for [$inst getName]"
  exit 2
}

# Reconnect a spare as a metal-only ECO would
# Each input goes on a nearby ordinary net and the output on a new net eco_gNN_<cell>, which
# takes over one input of another nearby net unless loaded is 0. dont_touch stays set.
proc use_spare { name { loaded 1 } } {
  set inst [spare $name]
  set inputs {}
  set output ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      lappend inputs [$mterm getName]
    } else {
      set output [$mterm getName]
    }
  }
  set nets [nearest_nets $inst [expr { [llength $inputs] + 1 }]]
  foreach pin $inputs net [lrange $nets 0 end-1] {
    rewire $inst $pin $net
  }
  set output_net [odb::dbNet_create [ord::get_db_block] eco_[string range $name 6 end]]
  rewire $inst $output $output_net
  set moved ""
  if { $loaded } {
    foreach iterm [[lindex $nets end] getITerms] {
      if { [[$iterm getMTerm] getIoType] eq "INPUT" } {
        rewire [$iterm getInst] [[$iterm getMTerm] getName] $output_net
        set moved ", taking over [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
  }
  puts "make bad: $name inputs on [join [lmap net [lrange $nets 0 end-1] { $net getName }] {, }],\
$output on [$output_net getName]$moved"
  return $inst
}

switch $::env(CASE) {
  missing_group {
    # Remove every cell of GROUP, g20 unless given, leaving its tie net
    set group [expr { [info exists ::env(GROUP)] && $::env(GROUP) ne "" ? $::env(GROUP) : "g20" }]
    set net [$block findNet spare_${group}_lo]
    if { $net eq "NULL" } {
      puts "make bad: no tie net spare_${group}_lo"
      exit 2
    }
    $net setDoNotTouch 0
    foreach inst [$block getInsts] {
      if { [string match spare_${group}_* [$inst getName]] } {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
    $net setDoNotTouch 1
  }
  coverage {
    # Remove every group whose tie cell stands in the west half of the die
    set middle [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]
    set groups {}
    foreach inst [$block getInsts] {
      if { [regexp {^spare_(g[0-9]+)_tielo$} [$inst getName] -> group] && [lindex [$inst getLocation] 0] < $middle } {
        lappend groups $group
      }
    }
    puts "make bad: removing [llength $groups] groups"
    foreach group $groups {
      [$block findNet spare_${group}_lo] setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
      if { [regexp {^spare_(g[0-9]+)_} [$inst getName] -> group] && $group in $groups } {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
  }
  tie_net {
    # Put a NAND input on the next group's tie net, open a flop's SE, drive a tie net from an INV
    rewire [spare spare_g10_nand0] B [$block findNet spare_g11_lo]
    rewire [spare spare_g12_dff1] SE NULL
    rewire [spare spare_g13_inv0] Y [$block findNet spare_g13_lo]
  }
  dont_touch {
    [spare spare_g30_aoi22] setDoNotTouch 0
    [[ord::get_db_block] findNet spare_g31_lo] setDoNotTouch 0
  }
  chain {
    # Append a spare flop to the last chain and count it in the chain's header
    set stream [open $::env(CHAINS)]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    set header [lindex [lsearch -all -regexp $lines {^chain }] end]
    lassign [lindex $lines $header] word index length
    lset lines $header "chain $index [expr { $length + 1 }]"
    lappend lines spare_g40_dff0
    set stream [open $::env(OUT) w]
    puts $stream [join $lines "\n"]
    close $stream
    puts "make bad: wrote $::env(OUT)"
    exit 0
  }
  wrong_master {
    set inst [spare spare_g05_inv1]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
    $inst setDoNotTouch 1
  }
  output {
    # Hang a flop's QN on a new net
    rewire [spare spare_g06_dff0] QN [odb::dbNet_create $block spare_probe]
  }
  keepout {
    # Move a buffer one micron inside the keep-out's south-west corner
    set die [$block getDieArea]
    [spare spare_g07_buf] setLocation [expr { [$die xMax] - 29 * $dbu }] [expr { [$die yMax] - 29 * $dbu }]
  }
  unplaced {
    [spare spare_g08_nor0] setPlacementStatus UNPLACED
  }
  no_spares {
    # Remove every spare cell and tie net
    set nets [lsearch -all -inline -glob [lmap net [$block getNets] { list [$net getName] $net }] spare_*]
    foreach entry $nets {
      [lindex $entry 1] setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
      if { [string match spare_* [$inst getName]] } {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
    foreach entry $nets {
      odb::dbNet_destroy [lindex $entry 1]
    }
  }
  used {
    # Reconnect two gates of g51, an inverter in front of one load and a buffer of g12
    foreach name {spare_g51_aoi22 spare_g51_oai22 spare_g51_inv0 spare_g12_buf} {
      use_spare $name
    }
  }
  used_bad {
    # Reconnect ten gates of g52, each left wrong in one way
    [use_spare spare_g52_inv0] setDoNotTouch 0
    rewire [use_spare spare_g52_aoi22] B2 [$block findNet spare_g52_lo]
    rewire [use_spare spare_g52_oai22] A1 [$block findNet VSS]
    rewire [use_spare spare_g52_nand0] B [$block findNet spare_g53_lo]
    rewire [use_spare spare_g52_nor1] A NULL
    rewire [use_spare spare_g52_buf] Y NULL
    use_spare spare_g52_nor0 0
    set inst [spare spare_g52_inv1]
    lassign [nearest_nets $inst 2] input_net driven_net
    rewire $inst A $input_net
    rewire $inst Y $driven_net
    puts "make bad: spare_g52_inv1 input on [$input_net getName], Y on [$driven_net getName] beside its driver"
    set inst [use_spare spare_g52_xor]
    $inst setLocation 0 [lindex [$inst getLocation] 1]
    [use_spare spare_g52_nand1] setPlacementStatus FIRM
  }
  default {
    puts "make bad: unknown case $::env(CASE)"
    exit 2
  }
}
write_db $::env(OUT)
puts "make bad: wrote $::env(OUT)"
