# Clock tree report

# Check the inputs
foreach name {DB LIBS SDC REPORT CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 940 "clock report: $name is not set"
  }
}
foreach path [concat $::env(DB) $::env(LIBS) $::env(SDC)] {
  if {![file exists $path]} {
    utl::error FLW 941 "clock report: missing $path"
  }
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
}

# Load the design at one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# Find the clock tree below port clk
set clock_term [$block findBTerm clk]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
  utl::error FLW 942 "clock report: no clock net on port clk"
}
set root_loads [[$clock_term getNet] getITerms]
set direct {}
foreach iterm $root_loads {
  if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    lappend direct [[$iterm getInst] getName]
  }
}
if {[llength $root_loads] == 0 || [llength $direct] > 0} {
  utl::error FLW 943 "clock report: no clock tree, clk drives [llength $direct] sinks directly, first [lindex $direct 0]"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join [file dirname [info script]] .. flow setup.tcl]
if {[get_clocks -quiet clk] eq ""} {
  utl::error FLW 944 "clock report: the SDC defines no clock clk"
}

# Extract a routed design, estimate one after the tree
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Hand the extracted parasitics to the timer through a SPEF: extraction alone leaves the timer
  # without wire parasitics, which before release 1.4 left the routed report's wire delay out
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  # Clock nets route on M4 to M7 (the platform's MIN_CLK_ROUTING_LAYER), so estimate them at
  # M5's resistance, as the tree builder does, rather than the platform's clock figure
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
utl::info FLW 945 "clock report: corner $::env(CORNER), [expr {$routed ? {extracted} : {estimated}}] parasitics"

# Measure the rising clock at every register and macro clock pin
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        lappend macro_pins $pin
      }
    }
  }
}
# Leave out the spare flops by name, since their clock pins are tied low
set register_pins {}
set spare_pins 0
foreach pin [all_registers -clock_pins] {
  if {[regexp {^spare_g[0-9]+_dff[01]/CLK$} [get_full_name $pin]]} {
    incr spare_pins
  } elseif {[lsearch -exact $macro_pins $pin] < 0} {
    lappend register_pins $pin
  }
}
utl::info FLW 951 "clock report: $spare_pins spare flop clock pins left out"
# Registers on functional port paths: captured from an input or launching to an output,
# leaving out the clock, reset, test and scan ports
set port_registers {}
set functional_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|rst_n|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_out} [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
# Walk the netlist from each input forward, and from each output backward, through
# combinational cells, and keep the registers where the walks stop
proc sequential_inst {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]}]
}
set port_cells {}
set visited [dict create]
set frontier {}
foreach port $functional_inputs {
  set term [$block findBTerm [get_full_name $port]]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    lappend frontier [$term getNet]
  }
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential_inst $inst]} {
      lappend port_cells [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
set visited [dict create]
set frontier {}
foreach port $functional_outputs {
  set term [$block findBTerm [get_full_name $port]]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    lappend frontier [$term getNet]
  }
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[sequential_inst $inst]} {
    lappend port_cells [$inst getName]
    continue
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend frontier [$input getNet]
    }
  }
}
set port_cells [lsort -unique $port_cells]
foreach pin $register_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [lsearch -sorted -exact $port_cells [[$iterm getInst] getName]] >= 0} {
    lappend port_registers $pin
  }
}

set lines {}
lappend lines "Clock tree of [$block getName] at corner $::env(CORNER) from $::env(DB)"
lappend lines "insertion is the late arrival of the rising clock at a sink, skew the spread of insertion over a group"
set unclocked {}
foreach {group pins} [list registers $register_pins "port registers" $port_registers macros $macro_pins] {
  if {[llength $pins] == 0} {
    utl::error FLW 946 "clock report: no $group on the clock"
  }
  set arrivals {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend arrivals [list $late $early [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 947 "clock report: no clock arrives at the $group"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
  }
  lassign [lindex $arrivals 0] first_late first_early first_pin
  lassign [lindex $arrivals end] last_late last_early last_pin
  set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals { lindex $entry 1 }]]
  lappend lines ""
  lappend lines "\[$group\]"
  lappend lines [format "sinks %d" [llength $arrivals]]
  lappend lines [format "insertion min %.1f ps mean %.1f ps max %.1f ps" $first_late \
    [expr {$total / [llength $arrivals]}] $last_late]
  lappend lines [format "skew %.1f ps, early arrival min %.1f ps" [expr {$last_late - $first_late}] $earliest]
  lappend lines [format "earliest %s %.1f ps" $first_pin $first_late]
  lappend lines [format "latest %s %.1f ps" $last_pin $last_late]
  set mean($group) [expr {$total / [llength $arrivals]}]
}
lappend lines ""
lappend lines "\[port registers against all registers\]"
lappend lines [format "mean insertion difference %.1f ps" [expr {$mean(port registers) - $mean(registers)}]]
lappend lines ""
lappend lines "\[macros against registers\]"
lappend lines [format "mean insertion difference %.1f ps" [expr {$mean(macros) - $mean(registers)}]]

# Add the timer's own skew reports
foreach {title option} {"setup skew" -setup "hold skew" -hold} {
  lappend lines ""
  lappend lines "\[$title\]"
  sta::redirect_string_begin
  report_clock_skew $option -digits 1
  set text [string trim [sta::redirect_string_end]]
  if {![string match "*skew*" $text]} {
    utl::error FLW 950 "clock report: report_clock_skew $option gave no skew"
  }
  lappend lines $text
}

# Write the report
set stream [open $::env(REPORT) w]
foreach line $lines {
  puts $line
  puts $stream $line
}
close $stream
utl::info FLW 948 "clock report: written to $::env(REPORT)"
if {[llength $unclocked] > 0} {
  utl::error FLW 949 "clock report: [llength $unclocked] sinks get no clock, first [lindex $unclocked 0]"
}
