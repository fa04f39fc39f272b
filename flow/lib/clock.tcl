# ----------------------------------------------------------------------------
# clock.tcl : memories back on the tree, then repair against the built tree
# ----------------------------------------------------------------------------

# The memories' clock pins go back on the register tree (macro_clocks.tcl)
macro_clocks_attach

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists, and repair runs here rather than in the
# flow's own step (SKIP_CTS_REPAIR_TIMING)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# scan_en and test_mode are left free in the flow so that the shift paths get
# hold repair and their nets get buffers. Their own paths are false at the
# functional period: both are held in each sign-off mode and change only
# between modes at the tester's pace. The constraint goes into the SDC that
# this stage writes, so the later stages keep it.
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
clock_net_spans 40
