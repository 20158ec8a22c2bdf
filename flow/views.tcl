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

# Extract once, at the slow corner, and reuse the SPEF at the fast one
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
}

# Write the timing model of this corner
set output $::env(OUTPUT)
file mkdir $output
write_timing_model -library_name gldpc_engine_$::env(CORNER) $output/gldpc_engine_$::env(CORNER).lib
puts "views: wrote $output/gldpc_engine_$::env(CORNER).lib"

# Write the corner-free views once
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $output/gldpc_engine.lef
  write_verilog $output/gldpc_engine.v
  write_sdc $output/gldpc_engine_func.sdc
  puts "views: wrote LEF, netlist and SDC in $output"
}
