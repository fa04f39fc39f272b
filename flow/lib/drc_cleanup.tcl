# ----------------------------------------------------------------------------
# drc_cleanup.tcl : nets left with routing violations are routed again
# ----------------------------------------------------------------------------
# Detailed routing can end with a few violations that its own iterations do
# not clear (run r4, the top: one short between a net that crosses the merger
# and the merger's M6 obstruction, at the via stack beside its edge). The
# nets named in the router's report lose their wires, get a new global route
# and are routed again, up to the given number of rounds.

proc drc_cleanup_nets {report} {
  if {![file exists $report]} { error "drc cleanup: no router report $report" }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}

proc drc_cleanup {report rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set names [drc_cleanup_nets $report]
    if {![llength $names]} {
      utl::info FLW 940 "drc cleanup: no routing violation left"
      return 0
    }
    global_route -start_incremental
    set cleared 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "drc cleanup: no net $name in the database" }
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      incr cleared
    }
    if {!$cleared} { error "drc cleanup: the violations are on supply nets only: $names" }
    global_route -end_incremental
    utl::info FLW 941 "drc cleanup: round $round, $cleared nets routed again: [lrange $names 0 9]"
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $report
  }
  set left [llength [drc_cleanup_nets $report]]
  if {$left} { utl::warn FLW 942 "drc cleanup: $left nets still with violations after $rounds rounds" }
  return $left
}
