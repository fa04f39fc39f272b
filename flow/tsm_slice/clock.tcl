# ----------------------------------------------------------------------------
# clock.tcl : slice repair against the built clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists, and repair runs here rather than in the
# flow's own step (SKIP_CTS_REPAIR_TIMING)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
