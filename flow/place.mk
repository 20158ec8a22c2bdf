# Placement settings, read by flow/config.mk

export PLACE_DENSITY                = 0.58
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/place_scan.tcl
export PRE_DETAIL_PLACE_TCL         = $(FLOW_DIR)/legalize.tcl
export POST_DETAIL_PLACE_TCL        = $(FLOW_DIR)/place_report.tcl
export SETUP_SLACK_MARGIN           = 0
