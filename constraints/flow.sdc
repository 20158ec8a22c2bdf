# Flow constraints

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Read the shared files from the project, since the flow reads copies of this file from its results.
if {[info exists ::env(GLDPC_CONSTRAINTS)]} {
  set constraints_dir $::env(GLDPC_CONSTRAINTS)
} else {
  set constraints_dir [file dirname [info script]]
}
source [file join $constraints_dir common.sdc]
source [file join $constraints_dir ports.sdc]

# Scan ports, at the shift budget's 40% of the period
set_input_delay {*}$outside -max 355 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 355 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Test controls
# scan_en and test_mode are static in every mode. Both stay free here, so that the flow times
# the clock through the ICGs and repairs hold on shift paths. Both arrive with the clock, which
# bounds test_mode's paths without a functional budget on the reset bypass to the outputs.
# scan_en reaches the scan flops through a balanced buffer tree (flow/scan.tcl) and is timed
# at one period, with no exception.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
