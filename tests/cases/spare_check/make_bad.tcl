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
  default {
    puts "make bad: unknown case $::env(CASE)"
    exit 2
  }
}
write_db $::env(OUT)
puts "make bad: wrote $::env(OUT)"
