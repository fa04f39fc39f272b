# ----------------------------------------------------------------------------
# b0_extent.tcl : a partition's B0 routes kept inside its A0 extent
# ----------------------------------------------------------------------------

# A partition's abstract obstructs every layer that it uses up to the
# extent of its shapes (write_abstract_lef -bloat_occupied_layers), and the
# level above reads that abstract. The slice's first B0 round routed three
# nets on M2 and M3 above its rows, up to y 99.104 um where A0's shapes end
# at 99.023 um; its B0 abstract then obstructed more than A0's, the top's
# frozen A0 clock wires lay in the added band, and the top's build on that
# abstract kept 7 detailed-route violations for 14 iterations (run r17).
# Here the B0 stages obstruct every routing layer between the A0 extent and
# the die edge while they route, so that the B0 abstract covers no more
# than A0's. The partitions' pins lie on the A0 extent (the slice's on its
# east and south edges), so no pin is covered.

# Obstructions between the extent of a block's shapes, read from a database
# just loaded (OpenDB computes a block's box on reading and keeps it after
# later edits), and the die edge, on every routing layer. Returns them.
proc b0_extent_obstruct {extent_block block} {
  set extent [$extent_block getBBox]
  set die [$block getDieArea]
  lassign [list [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax]] x1 y1 x2 y2
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] dx1 dy1 dx2 dy2
  set bands {}
  if {$y2 < $dy2} { lappend bands [list $dx1 $y2 $dx2 $dy2] }
  if {$y1 > $dy1} { lappend bands [list $dx1 $dy1 $dx2 $y1] }
  if {$x1 > $dx1} { lappend bands [list $dx1 $y1 $x1 $y2] }
  if {$x2 < $dx2} { lappend bands [list $x2 $y1 $dx2 $y2] }
  set made {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    foreach band $bands {
      lappend made [odb::dbObstruction_create $block $layer {*}$band]
    }
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  utl::info FLW 974 "b0 extent: routing outside ([expr {$x1 / $dbu}] [expr {$y1 / $dbu}])\
    ([expr {$x2 / $dbu}] [expr {$y2 / $dbu}]) um obstructed, [llength $bands] bands"
  return $made
}

# The obstructions go before the database is written, so that the abstract
# of the result covers only its shapes
proc b0_extent_clear {made} {
  foreach obstruction $made {
    odb::dbObstruction_destroy $obstruction
  }
}
