# Register cloning and scan chains by placement order

source [file join [file dirname [info script]] clone.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

# Clone the registers that fan out to both solvers and the extrinsic units: the
# least-reliable positions, the pattern counters and the competitor gap
clone_registers 24 24 4 {/(sort_list_pos|solve_pattern|gap)\\\[} 0 $::env(REPORTS_DIR)/3_3_clone.rpt

# Spare cell groups on a 20 um grid, before the stitch, which leaves them out by name, and
# before the placement repair and the legalizer, which take them in with the logic. Grid points
# closer than 12 um to a group merge with it; core edges more than 10 um from the grid get
# groups of their own; the macros' halo is the rows' 1.08 um.
spares::insert 20 12 10 1.08 $::env(REPORTS_DIR)/3_3_spares.rpt

# Stitch 16 chains in bands of ten rows
scan_stitch_chains 16 5.4 $::env(RESULTS_DIR)/scan_chains.txt
