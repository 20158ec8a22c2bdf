# ECO settings, read by the Makefile and passed to flow/eco.tcl

# Margins of the repair on the routed database, in ps, on extracted parasitics
export ECO_HOLD_MARGIN  = 3
export ECO_SETUP_MARGIN = 3
