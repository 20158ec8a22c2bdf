# Shift mode timing check

# Check the inputs
foreach name {DB LIBS SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "shift check: $name is not set"
  }
}
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
foreach path [concat $::env(DB) $::env(LIBS) $::env(SDC) $extra_sdc] {
  if {![file exists $path]} {
    utl::error FLW 961 "shift check: missing $path"
  }
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
}
# Load the design in shift mode
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set clock_term [$block findBTerm clk]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
  utl::error FLW 962 "shift check: no clock net on port clk"
}
set ::clock_tree_built 1
foreach iterm [[$clock_term getNet] getITerms] {
  if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
  }
}
read_sdc $::env(SDC)
foreach path $extra_sdc {
  utl::info FLW 963 "shift check: adding $path"
  read_sdc $path
}
source [file join [file dirname [info script]] .. flow setup.tcl]
if {[get_clocks -quiet clk] eq ""} {
  utl::error FLW 964 "shift check: the SDC defines no clock clk"
}
# Sign-off times shift hold on extracted parasitics, so this check reads no slack and needs
# no parasitics: it only asks that every scan flop is clocked and has a hold check at SI.

# Collect the scan flops and their stitched SI pins
set flops {}
set open_si {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # Spare flops stay off the chains with their pins tied low
  if {[regexp {^spare_g[0-9]+_dff[01]$} [$inst getName]]} {
    incr spare_flops
    continue
  }
  lappend flops [$inst getName]
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open_si [$inst getName]
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 965 "shift check: no scan flops in $::env(DB)"
}
utl::info FLW 966 "shift check: [llength $flops] scan flops, $spare_flops spare flops left out, clock tree built $::clock_tree_built"

# Find the flops whose CLK sees no rising clock edge.
# The clocks property still names clk behind an ICG held open, so read the arrival tags instead.
sta::worst_slack_cmd max
set unclocked {}
set si_pins {}
foreach name $flops {
  set vertex [lindex [[get_pins $name/CLK] vertices] 0]
  set clocked 0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
      set clocked 1
    }
  }
  $paths finish
  if {!$clocked} {
    lappend unclocked $name
  }
  lappend si_pins [get_pins $name/SI]
}

# Find the SI pins without a hold check
set checked {}
foreach path_end [find_timing_paths -to $si_pins -path_delay min -endpoint_path_count 1 \
                    -group_path_count [llength $si_pins]] {
  if {![$path_end is_unconstrained]} {
    dict set checked [get_full_name [$path_end pin]] 1
  }
}
set unchecked {}
foreach name $flops pin $si_pins {
  if {![dict exists $checked [get_full_name $pin]]} {
    lappend unchecked $name
  }
}

# Report the first offenders of each kind
set listed 20
set lines {}
lappend lines "Shift mode check of [$block getName] from $::env(DB) with [join [concat $::env(SDC) $extra_sdc] {, }]"
lappend lines "scan flops checked: [llength $flops]"
lappend lines "without a clock at CLK: [llength $unclocked]"
foreach name [lrange $unclocked 0 [expr {$listed - 1}]] {
  lappend lines "  no clock: [string map {\\ {}} $name]/CLK"
}
lappend lines "without a hold check at SI: [llength $unchecked]"
foreach name [lrange $unchecked 0 [expr {$listed - 1}]] {
  lappend lines "  no hold check: [string map {\\ {}} $name]/SI"
}
lappend lines "with SI open: [llength $open_si]"
foreach name [lrange $open_si 0 [expr {$listed - 1}]] {
  lappend lines "  open: [string map {\\ {}} $name]/SI"
}
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set stream [open $::env(REPORT) w]
  puts $stream [join $lines \n]
  close $stream
}
foreach line $lines {
  puts $line
}
set offenders [expr {[llength $unclocked] + [llength $unchecked] + [llength $open_si]}]
if {$offenders > 0} {
  utl::error FLW 967 "shift check: $offenders problems on [llength $flops] scan flops"
}
utl::info FLW 968 "shift check: every scan flop is clocked and has a hold check on SI"
