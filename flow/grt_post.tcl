# Clock tree and scan-input hold on global-route parasitics

source [file join [file dirname [info script]] clock_balance.tcl]

# Report leaf-group arrivals and the worst clock-pin slew
proc grt_clock_report { title } {
  clock_balance_report $title
  set worst 0.0
  set where ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  utl::info FLW 970 [format "global route: %s: worst clock-pin slew %.1f ps at %s" $title $worst $where]
}

# Route the nets that the edits since grt_start changed, and estimate again
proc grt_start { } {
  global_route -start_incremental
}
proc grt_update { } {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# The register whose output reaches a pin through buffers only
proc grt_launch_register { iterm } {
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}

# Scan links between flops of different clock leaves whose hold slack is below margin_ps.
# Their skew moves most between global route and extraction.
proc grt_scan_links { margin_ps } {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set pin [get_pins [$inst getName]/SI]
    set slack [get_property $pin slack_min]
    if { $slack eq "" || $slack >= $margin_ps } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set launch [grt_launch_register $iterm]
    if { $launch eq "" || [$launch findITerm CLK] eq "NULL" } {
      continue
    }
    if { [[$launch findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet] } {
      lappend links $pin
    }
  }
  return $links
}

# Put a buffer in front of a scan input. The resizer's insert_buffer cannot run inside an
# incremental route (EST-0104), so the buffer is made in the database.
proc grt_pad_link { iterm name } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $iterm disconnect
  $iterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
}

estimate_parasitics -global_routing
grt_clock_report "before balancing"

# Measure the tree only. Padding early branches here, one stage a round inside an incremental
# route, took run 07's pin skew from 51.4 to 76.3 ps and its setup slack from +25 to -4 ps:
# the new stages' nets carry no route while they are measured, so the rounds overshoot.
set stages 0

# Pad the scan links across leaves to the scan hold margin, one buffer a round
set margin $::env(SCAN_HOLD_MARGIN)
set added 0
for { set round 1 } { $round <= 3 } { incr round } {
  set links [grt_scan_links $margin]
  utl::info FLW 971 [format "global route: round %d, %d scan links across leaves under %.1f ps of hold slack" \
    $round [llength $links] $margin]
  if { [llength $links] == 0 } {
    break
  }
  grt_start
  foreach pin $links {
    grt_pad_link [sta::sta_to_db_pin $pin] scan_hold_${round}_$added
    incr added
  }
  global_connect
  grt_update
}
utl::info FLW 972 "global route: $stages clock stages and $added scan hold buffers added"
grt_clock_report "after balancing"
report_worst_slack -max
report_worst_slack -min
