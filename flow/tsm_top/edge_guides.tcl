# ----------------------------------------------------------------------------
# edge_guides.tcl : no route guide on M5 or M6 inside a partition
# ----------------------------------------------------------------------------
# Every router short left in the top's runs r9 to r11 was an M5 or M6
# shape 35 to 480 nm inside a partition at its pin edge, on a net of the
# broadcast bus (slice 3's west edge) or of the candidates (the merger's
# west edge). The global router gives a pin's gcell a via stack from M7 down
# to the pin even where that gcell lies inside the partition's M5 and M6
# obstruction. In run r11's global-route database, bcast_time[14], one of
# that run's shorts, came down M7 along the gcell column just inside slice
# 3's west edge (which lies on the gcell grid) and had M6, M5 and M4 guides
# at its pin's gcell, so detailed routing had no guide in which the turn
# from M7 to M6 was legal. The merger's west edge lies 108 nm inside its
# gcell column, and cand_pkt[200] had its via stacks there, over its pins.
#
# Before each detailed route, a net without wires loses each bad gcell of
# its guides: a gcell on M5 or M6, not over one of the net's own pins on
# that layer, that lies at least half inside that layer's obstruction of a
# partition or overlaps it over one of the net's pins on another layer
# (where the via stack to the pin would stand). Each of the net's gcells in
# the bad gcell's column (or row), on every layer, is copied outwards into
# each gcell up to the first clear of the obstruction, except copies on M5
# or M6 that would overlap an obstruction. The via stack then has room
# outside the partition, and the pin is reached on its own layer. A net
# whose guides would come apart, that lie off the gcell grid, or whose bad
# gcell lies more than two gcells inside keeps its guides and is counted.
#
# A probe on run r11's global-route database (8 threads, as that run's
# route stage): 260 nets changed (475 gcells removed, 3,029 added), and
# detailed routing ended with 0 violations after 5 iterations, where the
# route stage of r11 had ended with 2 shorts after 49; wire length 323,673
# um (+0.02%), vias 173,516 (+0.4%).

proc edge_guides_obstructions {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach shape [$master getObstructions] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M5 M6}} continue
      lappend boxes [list $layer $inst {*}[edge_guides_placed $inst $shape]]
    }
  }
  return $boxes
}

# A master's shape in top coordinates; the partitions are placed in R0 or MY
proc edge_guides_placed {inst shape} {
  set orient [$inst getOrient]
  set origin [$inst getBBox]
  set x0 [$shape xMin]
  set x1 [$shape xMax]
  switch $orient {
    R0 {}
    MY {
      set width [[$inst getMaster] getWidth]
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    default { utl::error FLW 960 "edge guides: [$inst getName] in orientation $orient not handled" }
  }
  list [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + [$shape yMin]}] \
    [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + [$shape yMax]}]
}

# Shapes of a net's pins on a partition, {layer box} in top coordinates
proc edge_guides_pin_shapes {net inst} {
  set shapes {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend shapes [list [[$shape getTechLayer] getName] [edge_guides_placed $inst $shape]]
      }
    }
  }
  return $shapes
}

proc edge_guides_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {min($ax1, $bx1) - max($ax0, $bx0)}] [expr {min($ay1, $by1) - max($ay0, $by0)}]
}

# Connected groups of a net's gcells {level column row}: same layer and side
# by side, or adjacent layers in the same gcell
proc edge_guides_groups {cells} {
  foreach cell $cells { set parent($cell) $cell }
  foreach cell $cells {
    lassign $cell level column row
    foreach next [list [list $level [expr {$column + 1}] $row] [list $level $column [expr {$row + 1}]] \
      [list [expr {$level + 1}] $column $row]] {
      if {![info exists parent($next)]} continue
      set a [edge_guides_root parent $cell]
      set b [edge_guides_root parent $next]
      if {$a ne $b} { set parent($a) $b }
    }
  }
  set roots {}
  foreach cell $cells { lappend roots [edge_guides_root parent $cell] }
  return [llength [lsort -unique $roots]]
}

# Whether a gcell on M5 or M6 overlaps that layer's obstruction of a partition
proc edge_guides_blocked {obstructions cell gcell layer} {
  if {$layer ni {M5 M6}} { return 0 }
  lassign $cell level column row
  set cbox [list [expr {$column * $gcell}] [expr {$row * $gcell}] \
    [expr {($column + 1) * $gcell}] [expr {($row + 1) * $gcell}]]
  foreach obstruction $obstructions {
    lassign $obstruction olayer inst ox0 oy0 ox1 oy1
    if {$olayer ne $layer} continue
    lassign [edge_guides_overlap $cbox [list $ox0 $oy0 $ox1 $oy1]] dx dy
    if {$dx > 0 && $dy > 0} { return 1 }
  }
  return 0
}

proc edge_guides_root {name cell} {
  upvar $name parent
  while {$parent($cell) ne $cell} { set cell $parent($cell) }
  return $cell
}

proc edge_guides_fix {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set obstructions [edge_guides_obstructions $block]
  set moved 0
  set kept 0
  set cells_removed 0
  set cells_added 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    # Guides that reach into a partition's obstruction on their own layer;
    # the gcell size is the smallest side of the guides, leaving out those
    # at the die's top and right edges, where the last gcell may be short
    set sides {}
    foreach guide $guides {
      set box [$guide getBox]
      if {[$box xMax] >= [$die xMax] || [$box yMax] >= [$die yMax]} continue
      lappend sides [expr {min([$box dx], [$box dy])}]
    }
    if {![llength $sides]} continue
    set gcell [tcl::mathfunc::min {*}$sides]
    set suspects {}
    foreach guide $guides {
      set layer [[$guide getLayer] getName]
      if {$layer ni {M5 M6}} continue
      set box [$guide getBox]
      set gbox [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach obstruction $obstructions {
        lassign $obstruction olayer inst ox0 oy0 ox1 oy1
        if {$olayer ne $layer} continue
        lassign [edge_guides_overlap $gbox [list $ox0 $oy0 $ox1 $oy1]] dx dy
        if {$dx > 0 && $dy > 0} { lappend suspects $guide; break }
      }
    }
    if {![llength $suspects]} continue

    # The net's guides as gcells {level column row}, each with its guide's
    # layer and via layer
    set cells {}
    set aligned 1
    foreach guide $guides {
      set box [$guide getBox]
      foreach v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$v % $gcell} { set aligned 0 }
      }
      set level [[$guide getLayer] getRoutingLevel]
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $gcell} {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $gcell} {
          set cell [list $level [expr {$x / $gcell}] [expr {$y / $gcell}]]
          if {![dict exists $cells $cell]} { dict set cells $cell [list [$guide getLayer] [$guide getViaLayer]] }
        }
      }
    }

    # Bad gcells: on M5 or M6, not over one of the net's own pins on that
    # layer, and either at least half inside that layer's obstruction or
    # overlapping it over one of the net's pins on another layer (where the
    # via stack to the pin would stand)
    set bad {}
    set shift {}
    set deep 0
    dict for {cell info} $cells {
      lassign $cell level column row
      set layer [[lindex $info 0] getName]
      if {$layer ni {M5 M6}} continue
      set cbox [list [expr {$column * $gcell}] [expr {$row * $gcell}] \
        [expr {($column + 1) * $gcell}] [expr {($row + 1) * $gcell}]]
      foreach obstruction $obstructions {
        lassign $obstruction olayer inst ox0 oy0 ox1 oy1
        if {$olayer ne $layer} continue
        lassign [edge_guides_overlap $cbox [list $ox0 $oy0 $ox1 $oy1]] dx dy
        if {$dx <= 0 || $dy <= 0} continue
        set on_pin 0
        set pin_below 0
        foreach pin [edge_guides_pin_shapes $net $inst] {
          lassign $pin pin_layer pin_box
          lassign [edge_guides_overlap $cbox $pin_box] px py
          if {$px <= 0 || $py <= 0} continue
          if {$pin_layer eq $layer} { set on_pin 1 } else { set pin_below 1 }
        }
        if {$on_pin} break
        if {!$pin_below && ($dx < $gcell / 2 || $dy < $gcell / 2)} break
        # The nearest edge of the obstruction, and the cell's depth from it
        lassign $cbox cx0 cy0 cx1 cy1
        set depth [dict create w [expr {$cx1 - $ox0}] e [expr {$ox1 - $cx0}] \
          s [expr {$cy1 - $oy0}] n [expr {$oy1 - $cy0}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $depth] 0]
        set steps [expr {([dict get $depth $side] + $gcell - 1) / $gcell}]
        if {$steps > 2} { set deep 1 }
        lappend bad $cell
        dict set shift $cell [list $side $steps]
        break
      }
    }
    if {![llength $bad]} continue
    if {!$aligned} {
      utl::warn FLW 962 "edge guides: [$net getName] kept: guides off the gcell grid"
      incr kept
      continue
    }
    if {$deep} {
      utl::info FLW 964 "edge guides: [$net getName] kept: a bad gcell more than two gcells inside"
      incr kept
      continue
    }

    # Every gcell of the net in a bad gcell's column (or row) is copied
    # outwards into each gcell up to the first that lies clear of the
    # obstruction, except where a copy on M5 or M6 would overlap an
    # obstruction itself; the bad gcells go
    set added {}
    foreach cell $bad {
      lassign $cell blevel bcolumn brow
      lassign [dict get $shift $cell] side steps
      switch $side {
        w { set dc -1; set dr 0 }
        e { set dc 1; set dr 0 }
        s { set dc 0; set dr -1 }
        n { set dc 0; set dr 1 }
      }
      dict for {other info} $cells {
        lassign $other level column row
        if {($dc && $column != $bcolumn) || ($dr && $row != $brow)} continue
        for {set step 1} {$step <= $steps} {incr step} {
          set copy [list $level [expr {$column + $step * $dc}] [expr {$row + $step * $dr}]]
          if {[dict exists $cells $copy] || [dict exists $added $copy]} continue
          if {[edge_guides_blocked $obstructions $copy $gcell [[lindex $info 0] getName]]} continue
          dict set added $copy $info
        }
      }
    }
    set after [dict merge $cells $added]
    foreach cell $bad { dict unset after $cell }
    if {[edge_guides_groups [dict keys $after]] > [edge_guides_groups [dict keys $cells]]} {
      utl::info FLW 964 "edge guides: [$net getName] kept: its guides would come apart"
      incr kept
      continue
    }

    # The guides again, one per gcell where they changed: the guides that
    # held a bad gcell are split into their other gcells
    set bad_set [dict create]
    foreach cell $bad { dict set bad_set $cell 1 }
    foreach guide $guides {
      set box [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      set hit 0
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $gcell} {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $gcell} {
          if {[dict exists $bad_set [list $level [expr {$x / $gcell}] [expr {$y / $gcell}]]]} { set hit 1 }
        }
      }
      if {!$hit} continue
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $gcell} {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $gcell} {
          if {[dict exists $bad_set [list $level [expr {$x / $gcell}] [expr {$y / $gcell}]]]} continue
          odb::dbGuide_create $net $layer $via [odb::new_Rect $x $y [expr {$x + $gcell}] [expr {$y + $gcell}]] 0
        }
      }
      odb::dbGuide_destroy $guide
    }
    dict for {cell info} $added {
      lassign $cell level column row
      lassign $info layer via
      odb::dbGuide_create $net $layer $via [odb::new_Rect [expr {$column * $gcell}] [expr {$row * $gcell}] \
        [expr {($column + 1) * $gcell}] [expr {($row + 1) * $gcell}]] 0
    }
    incr moved
    incr cells_removed [llength $bad]
    incr cells_added [dict size $added]
    utl::info FLW 963 "edge guides: [$net getName]: gcells {level column row} $bad moved outwards"
  }
  utl::info FLW 961 "edge guides: $moved nets moved out of the partitions' M5 and M6 obstructions\
    ($cells_removed gcells removed, $cells_added added), $kept kept as they were"
  return $kept
}
