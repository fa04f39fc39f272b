# ----------------------------------------------------------------------------
# route_layers.tcl : M7 over the partitions for the global router
# ----------------------------------------------------------------------------

# The global router counts a layer as blocked over a hard macro when the
# layer below it is obstructed there and the layer above lies outside the
# routing range, since a lone layer cannot turn. With M7 the top's last
# signal layer, the partitions' M6 obstruction thus closed M7 over every
# slice and the merger, though their abstracts leave it free: in run r8's
# routed database none of the 441 vertical M7 runs over 20 um lay over a
# slice, and clock and data nets from the middle channel to the south edge
# ran round through the columns (about 280 um, up to 363 ps of slew). A
# probe on r8's global-route database, stripped to the macros and the grid,
# routed three test nets from the middle channel across a slice: with
# signals on M2 to M7 they ran round the slice's edge; with M2 to M8 and M8
# given no capacity, straight down M7 (113 um each), with M7's resource
# rising from 388,237 to 1,026,870 and no demand on M8. Detailed routing then
# kept the net on M7 with its range set back to M2 to M7.
#
# So every global route runs with M8 in its range at no capacity, and every
# detailed route on the top's own range, M2 to M7, which detailed routing
# takes from the database's routing layers (its own layer options are
# deprecated); the database leaves detailed routing with that range.

proc route_layers_global {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
  set_global_routing_layer_adjustment M8 1.0
}

# Over a partition, M7 now gives the router vertical capacity where every
# horizontal layer is closed, and the incremental routes inside the flow's
# repair (run r9's first attempt, after 1,087 new buffers) stopped with
# GRT-0232 on six one-gcell horizontal steps of capacity 0 at the partitions'
# edges, which the full route's own iterations clear. Those internal routes
# follow the setting of the last global_route call, so every call here
# allows congestion, and a full route fails by itself on any overflow that
# its report lists: the first route must still end without one. The router
# writes that report only when something is congested (a probe: none after
# a clean route, 11 entries after one with overflow), so the report is
# removed before the route and a missing one after it means no overflow.
proc route_layers_report_overflow {report} {
  if {![file exists $report]} { return 0 }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all {violation type} $text]
  if {!$count && [string trim $text] ne ""} {
    utl::error FLW 951 "global route: congestion report $report not read"
  }
  return $count
}

if {[info commands ::route_layers_flow_global_route] eq ""} {
  rename ::global_route ::route_layers_flow_global_route
  proc ::global_route {args} {
    route_layers_global
    set full [expr {"-start_incremental" ni $args && "-end_incremental" ni $args}]
    if {$full} {
      set at [lsearch -exact $args -congestion_report_file]
      if {$at < 0} {
        lappend args -congestion_report_file [file join $::env(REPORTS_DIR) congestion_full_route.rpt]
        set at [lsearch -exact $args -congestion_report_file]
      }
      set report [lindex $args [expr {$at + 1}]]
      file delete -force $report
    }
    if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
    ::route_layers_flow_global_route {*}$args
    if {$full} {
      set overflows [route_layers_report_overflow $report]
      if {$overflows} {
        utl::error FLW 950 "global route: $overflows congested gcell edges left ($report)"
      }
      utl::info FLW 952 "global route: no overflow"
    }
  }
}

# Before each detailed route, the guides of the nets still to be routed
# leave the partitions' M5 and M6 obstructions (edge_guides.tcl)
source [file join [file dirname [info script]] edge_guides.tcl]

if {[info commands ::route_layers_flow_detailed_route] eq ""} {
  rename ::detailed_route ::route_layers_flow_detailed_route
  proc ::detailed_route {args} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    edge_guides_fix
    ::route_layers_flow_detailed_route {*}$args
  }
}
