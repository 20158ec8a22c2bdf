# Placement settings, read by flow/config.mk

export PLACE_DENSITY                = 0.58
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/place_scan.tcl
export PRE_DETAIL_PLACE_TCL         = $(FLOW_DIR)/legalize.tcl
export POST_DETAIL_PLACE_TCL        = $(FLOW_DIR)/place_report.tcl
# Setup and design-rule margins of the repairs at placement, after the tree and after global
# route. Run 03 lost 30 ps of setup from global route to extraction on the lane solvers'
# look-up paths, and slew on the test_mode tree and bank rows rose past the limit once
# routed (runs/full_03.rst).
export SETUP_SLACK_MARGIN           = 30
export SLEW_MARGIN                  = 20
export CAP_MARGIN                   = 20
