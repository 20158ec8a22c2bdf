# Vt shares of the cells, against the requirements' bar of at most 35% SLVT (Requirements,
# Targets). A cell here is every standard-cell instance of the database that the netlist
# holds: logic, flops, clock and repair buffers, tie cells and the unused spares. Physical-only
# cells are left out and counted apart: well taps (CORE WELLTAP), fill and decap (CORE SPACER)
# and end caps, since they have no function and, all RVT, would dilute the share. The SRAM
# macros are blocks and are not cells. The flavour is the master's suffix _ASAP7_75t_R (RVT),
# _L (LVT) or _SL (SLVT); a cell without one of those fails the check, as it cannot be counted.

foreach name {DB MAX_SLVT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "vt share: $name is not set"
    exit 1
  }
}
if {![file exists $::env(DB)]} {
  puts stderr "vt share: missing $::env(DB)"
  exit 1
}
set bar $::env(MAX_SLVT)
if {![string is double -strict $bar] || $bar < 0 || $bar > 100} {
  puts stderr "vt share: MAX_SLVT '$bar' is not a percentage"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "vt share: $::env(DB) holds no block"
  exit 1
}

set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
array set count {LVT 0 RVT 0 SLVT 0}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[lsearch -exact $physical_types [$master getType]] >= 0} {
    incr physical
    continue
  }
  set name [$master getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    incr count([dict get {SL SLVT L LVT R RVT} $suffix])
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}

set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
if {[llength $unknown] > 0} {
  puts stderr "vt share: [llength $unknown] cells have no Vt suffix, first [lindex $unknown 0]"
  exit 1
}
if {$cells == 0} {
  puts stderr "vt share: no cells in $::env(DB)"
  exit 1
}
set report {}
lappend report "vt share: [file tail $::env(DB)], $cells cells ($physical physical-only cells and $macros macros not counted)"
foreach vt {LVT RVT SLVT} {
  lappend report [format "vt share: %-4s %6d cells %6.2f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $cells}]]
}
set share [expr {100.0 * $count(SLVT) / $cells}]
foreach line $report {
  puts $line
}
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set stream [open $::env(REPORT) w]
  puts $stream [join $report "\n"]
  close $stream
}
if {$share > $bar} {
  puts stderr [format "vt share: FAIL, SLVT %.2f%% of the cells is above the bar of %s%%" $share $bar]
  exit 1
}
puts [format "vt share: pass, SLVT %.2f%% of the cells, bar %s%%" $share $bar]
