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

# M7 is free over the partitions, but a via down from it is not: its M6
# landing meets their M6 obstruction. Where that obstruction reaches a
# partition's vertical edge (the slices' inner edges and both edges of the
# merger), the M7 track just inside the edge lies over it, and a via on that
# track shorts against it. The second ECO round of run r9 routed
# bcast_horizon[32] up such a track 8 nm inside slice 3's west edge with its
# via down to M6 beside the slice's pin, and three cleanup rounds kept that
# short; its routes had met the same at the merger's edges (cand_pkt[108]
# and [483]) before the router cleared them. So while detailed routing runs,
# M7 is obstructed in a strip along each such edge, from 0.1 um outside to
# 0.3 um inside it and 0.3 um past the obstruction's ends, and the strips go
# again afterwards. M7 runs over a partition keep every track further in.
proc route_layers_edge_strips {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set dbu [$tech getDbUnitsPerMicron]
  set outside [expr {round(0.1 * $dbu)}]
  set inside [expr {round(0.3 * $dbu)}]
  set strips {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      utl::error FLW 953 "route layers: [$inst getName] has orientation $orient"
    }
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] ne "M6"} continue
      set x0 [$obstruction xMin]
      set x1 [$obstruction xMax]
      set y0 [$obstruction yMin]
      set y1 [$obstruction yMax]
      if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      set x0 [expr {[$box xMin] + $x0}]
      set x1 [expr {[$box xMin] + $x1}]
      set y0 [expr {[$box yMin] + $y0 - $inside}]
      set y1 [expr {[$box yMin] + $y1 + $inside}]
      if {$x0 - [$box xMin] < $outside} {
        set edge [$box xMin]
        lappend strips [odb::dbObstruction_create $block $m7 \
          [expr {$edge - $outside}] $y0 [expr {$edge + $inside}] $y1]
      }
      if {[$box xMax] - $x1 < $outside} {
        set edge [$box xMax]
        lappend strips [odb::dbObstruction_create $block $m7 \
          [expr {$edge - $inside}] $y0 [expr {$edge + $outside}] $y1]
      }
    }
  }
  utl::info FLW 954 "route layers: M7 obstructed along [llength $strips] partition edges"
  return $strips
}

if {[info commands ::route_layers_flow_detailed_route] eq ""} {
  rename ::detailed_route ::route_layers_flow_detailed_route
  proc ::detailed_route {args} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set strips [route_layers_edge_strips]
    catch {::route_layers_flow_detailed_route {*}$args} result options
    foreach strip $strips { odb::dbObstruction_destroy $strip }
    return -options $options $result
  }
}
