# Floorplan settings, read by flow/config.mk

# Outline, fixed at RTL freeze: a 178.632 x 143.100 um die with the core 0.54 um inside it.
# flow/outline.tcl records how these numbers were derived from synthesis 01 (a 1.25:1 core
# holding the synthesized cells and macros at 54%); the floorplan check reports the
# starting utilization of the netlist against that 54%.
export DIE_AREA  = 0 0 178.632 143.100
export CORE_AREA = 0.540 0.540 178.092 142.560

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_scan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER   = M7
