# ----------------------------------------------------------------------------
# clock_leaves.tcl : clock tree buffers moved out to their loads, the memories
# and the port fed through repeaters
# ----------------------------------------------------------------------------
# The tree builder places each buffer of an H-tree at a branch point of its
# sinks' region and moves a point that falls on a memory to the nearest free
# site. Where a gated clock's flip-flops surround the memories, as the
# slice's write buffer entries do, whole branches of the tree then sit in
# one channel and their leaf nets reach 40 to 70 um to their flip-flops.
# The memories' own leaf buffers (macro_clocks.tcl) hang on a parent net
# that then crosses the memory row, and the clock port sits at the corner
# of the block, far from the root buffer. In run r21 these nets left 55
# clock pins over the 60 ps transition limit at TT and 16 over the 120 ps
# limit at SS on the routed slice, and they were already over on the global
# routes of the tree's own database (74 pins on 11 nets).
#
# Three steps mend this after the memories' clock pins have joined the
# register tree, before timing repair: the memories' leaf buffers are fed
# from higher up the register tree through repeaters that keep their depth
# (clock_leaves_macros), a clock port far from its loads gets one repeater
# for the whole net (clock_leaves_ports), and every tree buffer then moves
# to the mean position of its driver and loads (clock_leaves_center). The
# stage's detailed placement legalises the moved and new cells. On the
# slice's tree of run r21, read again with these steps and routed globally
# (run r22), no clock pin was over 60 ps at TT and two were over 50 ps
# (51.7 ps at worst); the worst hold slack at TT went from -6.9 to -10.5 ps
# and the worst setup slack from +53.2 to +70.2 ps.

set ::clock_leaves_count 0

proc clock_leaves_xy {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc clock_leaves_buffer {master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "clock leaves: no master $master_name" }
  set name "clkbuf_reach_[incr ::clock_leaves_count]"
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Each buffer of the clock trees moves to the mean position of its pins'
# far ends (its driver and each of its loads), in passes over the whole
# tree, with the ports, clock gates, flip-flops and the memories' own leaf
# buffers held where they are. A chain of buffers between two fixed ends
# thus spreads out evenly, a leaf buffer that the builder left in a channel
# moves out to its flip-flops, and its parent follows its loads. The tree
# keeps its depth on every path.
proc clock_leaves_movable {inst} {
  set name [$inst getName]
  if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} { return 0 }
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} { return 0 }
  foreach iterm [$out getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 0 }
  }
  return 1
}

proc clock_leaves_center {passes} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set movable {}
  foreach inst [$block getInsts] {
    if {[clock_leaves_movable $inst]} { lappend movable $inst }
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set largest 0
    foreach inst $movable {
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm Y] getNet]
      set driver ""
      foreach bterm [$in getBTerms] { set driver $bterm }
      foreach iterm [$in getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
      if {$driver eq ""} continue
      lassign [clock_leaves_xy $driver] sx sy
      set count 1
      foreach iterm [$out getITerms] {
        if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
        lassign [clock_leaves_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
      set master [$inst getMaster]
      lassign [$inst getLocation] ox oy
      set nx [expr {$sx / $count - [$master getWidth] / 2}]
      set ny [expr {$sy / $count - [$master getHeight] / 2}]
      set move [expr {abs($nx - $ox) + abs($ny - $oy)}]
      if {$move > $largest} { set largest $move }
      $inst setLocation $nx $ny
      $inst setPlacementStatus PLACED
    }
    if {$largest < $units / 2} break
  }
  utl::info FLW 932 [format "clock leaves: %d tree buffers centred in %d passes, last pass's largest move %.1f um" \
    [llength $movable] [expr {min($pass, $passes)}] [expr {double($largest) / $units}]]

  # The builder's dummy loads only add capacitance to a net, so they do not
  # count in the means above, and each goes beside its driver: left where
  # the builder put it, one at the far end of a leaf that had moved held
  # 68.3 ps at TT on global routes (run r22)
  set dummies 0
  foreach inst [$block getInsts] {
    if {![string match clkload* [$inst getName]]} continue
    set in [[$inst findITerm A] getNet]
    if {$in eq "NULL"} continue
    foreach iterm [$in getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [clock_leaves_xy $iterm] x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr dummies
    }
  }
  utl::info FLW 936 "clock leaves: $dummies dummy loads beside their drivers"
}

# Repeaters from net to the given pins, evenly along the straight line from
# (x0, y0) to (x1, y1); the pins then hang on the last one
proc clock_leaves_chain {net x0 y0 x1 y1 count pins} {
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / ($count + 1)}]
    set repeater [clock_leaves_buffer $::clock_leaves_repeater $x $y]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# A clock port with a load over `span` um away gets one repeater for the
# whole net, so that every path of the tree gains the same stage
proc clock_leaves_ports {span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$bterm getIoType] ne "INPUT"} continue
    lassign [clock_leaves_xy $bterm] px py
    set loads {}
    set sx 0
    set sy 0
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      lassign [clock_leaves_xy $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      if {abs($x - $px) + abs($y - $py) > $span * $units} { set far 1 }
    }
    if {!$far} continue
    set mx [expr {$sx / [llength $loads]}]
    set my [expr {$sy / [llength $loads]}]
    clock_leaves_chain $net $px $py $mx $my 1 $loads
    utl::info FLW 934 [format "clock leaves: port %s fed through one repeater to its %d loads, some over %.0f um away" \
      [$bterm getName] [llength $loads] $span]
  }
}

# A memory's own leaf buffer (macro_clocks.tcl) sits beside the memory's
# clock pin, at the far edge of the memory row, and is fed from the parent
# net of the nearest register leaf, across the row. Here the memories'
# leaf buffers within `reach` um of each other are fed together from an
# ungated net of the register tree m levels above the leaves' parents,
# through m repeaters, so that they keep the leaves' depth: m is the least
# for which some such net's driver is within (m + 1) * span um of them,
# and of those nets the one with the nearest driver serves.
proc clock_leaves_macros {reach span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set twins {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_macro_* [$inst getName]]} { lappend twins $inst }
  }
  if {![llength $twins]} return

  # Level 0: the parent nets of ungated register leaves
  set root ""
  set old [[[lindex $twins 0] findITerm A] getNet]
  foreach port [$block getBTerms] {
    if {[macro_clocks_ungated $old [$port getName]]} { set root [$port getName] }
  }
  if {$root eq ""} { error "clock leaves: [[lindex $twins 0] getName] is not on an ungated tree" }
  set level {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    if {[string match clkbuf_macro_* [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    set in [[$inst findITerm A] getNet]
    if {$out eq "NULL" || $in eq "NULL"} continue
    foreach iterm [$out getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {[macro_clocks_ungated $in $root]} { dict set level [$in getName] 1 }
        break
      }
    }
  }
  set levels [list [dict keys $level]]
  for {set m 1} {$m <= 3} {incr m} {
    set above {}
    foreach name [lindex $levels end] {
      foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set in [[$iterm getInst] findITerm A]
        if {$in ne "NULL" && [$in getNet] ne "NULL" && [[$in getNet] getBTerms] eq ""} {
          dict set above [[$in getNet] getName] 1
        }
      }
    }
    lappend levels [dict keys $above]
  }

  # Groups of twins
  set groups {}
  foreach twin $twins {
    lassign [clock_leaves_xy [$twin findITerm A]] x y
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= $reach * $units} {
        lappend members $twin
        lset groups $g [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $twin]] }
  }

  foreach group $groups {
    lassign $group gx gy members
    set pins {}
    foreach twin $members { lappend pins [$twin findITerm A] }
    set chosen ""
    for {set m 0} {$m < [llength $levels] && $chosen eq ""} {incr m} {
      set best ""
      set best_distance 0
      foreach name [lindex $levels $m] {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          lassign [clock_leaves_xy $iterm] x y
          set distance [expr {abs($x - $gx) + abs($y - $gy)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $net $x $y]
            set best_distance $distance
          }
        }
      }
      if {$best ne "" && $best_distance <= ($m + 1) * $span * $units} { set chosen [concat $best $m $best_distance] }
    }
    if {$chosen eq ""} { error "clock leaves: no register tree net near [[lindex $members 0] getName]" }
    lassign $chosen net x y m distance
    clock_leaves_chain $net $x $y $gx $gy $m $pins
    utl::info FLW 933 [format "clock leaves: %d memory leaf buffers fed from %s, %d levels up, %.1f um away, through %d repeaters" \
      [llength $members] [$net getName] $m [expr {double($distance) / $units}] $m]
  }
}

set ::clock_leaves_repeater BUFx8_ASAP7_75t_L
