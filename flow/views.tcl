# Hand-off views

# Each corner is written in a session of its own, because with several corners
# loaded the fast view would take the slow corner's clock-to-output.
foreach name {DB CORNER LIBS SDC SPEF OUTPUT} {
  if {![info exists ::env($name)]} {
    puts stderr "views: $name is not set"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the functional constraints without the input drivers, which the timing
# model would otherwise count into every arc
set ::views_without_driver 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A session with SDC_ONLY set writes only the constraints of one mode
if {[info exists ::env(SDC_ONLY)] && $::env(SDC_ONLY) ne ""} {
  file mkdir $::env(OUTPUT)
  write_sdc $::env(OUTPUT)/gldpc_engine_$::env(SDC_ONLY).sdc
  puts "views: wrote $::env(OUTPUT)/gldpc_engine_$::env(SDC_ONLY).sdc"
  exit 0
}

# Extract once, at the slow corner, and reuse the SPEF at the fast one. Extraction alone leaves
# the timer without wire parasitics, so the slow session reads its SPEF back as the fast one does;
# before release 1.4 it did not, and the SS models held bare pin loads and no wire delay.
if {![file exists $::env(SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
}
read_spef $::env(SPEF)

# Write the timing model of this corner
set output $::env(OUTPUT)
file mkdir $output
write_timing_model -library_name gldpc_engine_$::env(CORNER) $output/gldpc_engine_$::env(CORNER).lib

# Name the generator and the estimate in the model's header
set liberty_file $output/gldpc_engine_$::env(CORNER).lib
set stream [open $liberty_file r]
set model [read $stream]
close $stream
set stream [open $liberty_file w]
puts $stream "/* gldpc_engine timing model at [string toupper $::env(CORNER)], written by flow/views.tcl with"
puts $stream "   write_timing_model from the final database and its extracted parasitics. No arc passes"
puts $stream "   through an SRAM macro, but the SRAM clock pins load the clock tree with the capacitance"
puts $stream "   of their typical-only views, so the arcs from clk are estimates in that respect. */"
puts -nonewline $stream $model
close $stream
puts "views: wrote $output/gldpc_engine_$::env(CORNER).lib"

# Write the corner-free views once
if {$::env(CORNER) eq "ss"} {
  # Write the abstract with its obstructions over the whole outline, then open the keep-out on
  # M1 to M4. The chip places its monitor there and routes to it on those layers.
  source [file dirname [info script]]/setup.tcl
  set keepout_layers {M1 M2 M3 M4}
  set keepout [dict get [floorplan_plan] keepout]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap value $keepout { expr { round($value * $dbu) } }] kx1 ky1 kx2 ky2
  set bloated $output/gldpc_engine_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated

  # Read the abstract back
  set source_file [open $bloated r]
  set lines [split [read -nonewline $source_file] "\n"]
  close $source_file
  file delete $bloated

  # Replace each M1 to M4 rectangle by its pieces outside the keep-out
  set edited {}
  set in_obs 0
  set layer ""
  set obs_sections 0
  set opened 0
  foreach line $lines {
    if { !$in_obs } {
      if { [regexp {^\s*OBS\s*$} $line] } {
        set in_obs 1
        incr obs_sections
      }
      lappend edited $line
      continue
    }
    if { [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
      set layer ""
      lappend edited $line
      continue
    }
    if { [regexp {^\s*LAYER\s+([^\s;]+)} $line -> layer] } {
      lappend edited $line
      continue
    }
    if { [lsearch -exact $keepout_layers $layer] < 0 || [string trim $line] eq "" } {
      lappend edited $line
      continue
    }

    # Refuse any shape on M1 to M4 other than a plain rectangle, since it cannot be cut here
    set number {(-?[0-9]+(?:\.[0-9]*)?)}
    if { ![regexp "^(\\s*)RECT\\s+$number\\s+$number\\s+$number\\s+$number\\s*;\\s*\$" $line -> indent x1 y1 x2 y2] } {
      puts stderr "views: cannot cut the $layer obstruction line '[string trim $line]' at the keep-out"
      exit 1
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }] x1 y1 x2 y2
    if { min($x2, $kx2) <= max($x1, $kx1) || min($y2, $ky2) <= max($y1, $ky1) } {
      lappend edited $line
      continue
    }
    set pieces {}
    if { $x1 < $kx1 } {
      lappend pieces [list $x1 $y1 $kx1 $y2]
    }
    if { $x2 > $kx2 } {
      lappend pieces [list $kx2 $y1 $x2 $y2]
    }
    set middle_x1 [expr { max($x1, $kx1) }]
    set middle_x2 [expr { min($x2, $kx2) }]
    if { $y1 < $ky1 } {
      lappend pieces [list $middle_x1 $y1 $middle_x2 $ky1]
    }
    if { $y2 > $ky2 } {
      lappend pieces [list $middle_x1 $ky2 $middle_x2 $y2]
    }
    foreach piece $pieces {
      lappend edited "${indent}RECT  [join [lmap value $piece { expr { $value / double($dbu) } }]] ;"
    }
    incr opened
  }

  # Check for the single OBS section
  if { $obs_sections != 1 } {
    puts stderr "views: the abstract has $obs_sections OBS sections, expected one"
    exit 1
  }

  # Write the opened LEF
  set lef_file [open $output/gldpc_engine.lef w]
  puts $lef_file "# gldpc_engine abstract, written by flow/views.tcl with write_abstract_lef from the final"
  puts $lef_file "# database, with the keep-out corner open on M1 to M4"
  puts $lef_file [join $edited "\n"]
  close $lef_file
  puts "views: opened $opened obstructions at the keep-out $keepout um on $keepout_layers"
  write_verilog $output/gldpc_engine.v
  write_sdc $output/gldpc_engine_func.sdc
  puts "views: wrote LEF, netlist and SDC in $output"
}
