# ----------------------------------------------------------------------------
# global_route.tcl : top incremental routes, partition clocks balanced again
# ----------------------------------------------------------------------------

# M7 over the partitions is open to global routing (route_layers.tcl)
source [file join [file dirname [info script]] route_layers.tcl]

# The flow's incremental routes after repair may keep a local overflow from
# the repair's new cells, which detailed routing settles, so they get
# -allow_congestion. The first global route gets no such allowance
# (config.mk).
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::flow_global_route {*}$args
  }
}

# The register tree's sides and early leaves (register_clocks.tcl), then the
# partitions' clock branches (partition_clocks.tcl), are balanced again on
# the global routes, before the flow's timing repair reads them. Each added
# buffer's nets are routed at once.
source $::env(FLOW_LIB_DIR)/macro_clocks.tcl
source $::env(FLOW_LIB_DIR)/partition_clocks.tcl
source [file join [file dirname [info script]] register_clocks.tcl]
set ::partition_clocks_refresh {estimate_parasitics -global_routing}
set ::partition_clocks_before_edit {global_route -start_incremental}
# The estimate from placement in between empties the estimator's list of
# nets changed by hand, which the global-route estimate leaves as it is: the
# flow's repair_timing then stopped on it (EST-0104, run r5)
set ::partition_clocks_after_edit {
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    register_clocks_rebalance
    partition_clocks_rebalance
    ::flow_repair_timing_helper {*}$args
  }
}
