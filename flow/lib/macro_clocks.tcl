# ----------------------------------------------------------------------------
# macro_clocks.tcl : memory clock pins kept off the tree builder's macro tree
# ----------------------------------------------------------------------------
# The tree builder puts memories on a separate, shorter macro tree, which
# clocks them well before the flip-flops that they exchange data with. Their
# clock pins are therefore taken off the clock net before the tree is built
# (macro_clocks_detach, from PRE_CTS_TCL) and hung afterwards on a twin of
# the nearest ungated leaf of the register tree (macro_clocks_attach, from
# POST_CTS_TCL), so that a memory is clocked with the flip-flops around it.

set ::macro_clock_masters {fakeram_* fakeregfile_*}
set ::macro_clock_pins {}
set ::macro_clock_count 0

proc macro_clocks_is_memory {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::macro_clock_masters {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

proc macro_clocks_detach {} {
  set block [ord::get_db_block]
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {![macro_clocks_is_memory $inst]} continue
    set found 0
    foreach pin {clk wclk rclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "macro clocks: [$inst getName]/$pin is not connected" }
      lappend ::macro_clock_pins [list $inst $pin [$net getName]]
      $iterm disconnect
      incr found
    }
    if {!$found} { error "macro clocks: [$inst getName] has no clock pin" }
  }
  utl::info FLW 920 "macro clocks: [llength $::macro_clock_pins] memory clock pins off the tree"
}

# True if the net is reached from the given clock port through buffers only
proc macro_clocks_ungated {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $root} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

proc macro_clocks_attach {} {
  set block [ord::get_db_block]

  # Leaf buffers of the register tree: a buffer that drives a flip-flop's
  # clock pin on an ungated branch
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set drives_flop 0
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]] &&
          [[$iterm getMTerm] getName] eq "CLK"} {
        set drives_flop 1
        break
      }
    }
    if {$drives_flop} { lappend leaves $inst }
  }

  foreach entry $::macro_clock_pins {
    lassign $entry inst pin root_net
    set iterm [$inst findITerm $pin]
    set ports [[$block findNet $root_net] getBTerms]
    if {![llength $ports]} {
      $iterm connect [$block findNet $root_net]
      utl::warn FLW 922 "macro clocks: [$inst getName]/$pin is on $root_net, not a port; left there"
      continue
    }
    set root [lindex $ports 0]
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      set net [[$leaf findITerm Y] getNet]
      if {![macro_clocks_ungated $net [$root getName]]} continue
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "macro clocks: no ungated leaf for [$inst getName]" }

    # The memory gets a leaf of its own: a twin of the nearest leaf, driven
    # from that leaf's input and placed beside the memory's clock pin. Hung
    # on the leaf's output instead, the pin took the leaf's wire of up to
    # 53 um and broke its slew limit (run r3).
    set leaf_master [$best getMaster]
    set parent [[$best findITerm A] getNet]
    set name "clkbuf_macro_[incr ::macro_clock_count]"
    set twin [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$twin findITerm A] connect $parent
    [$twin findITerm Y] connect $net
    $iterm connect $net

    # Beside the pin, on the side of the memory's edge that the pin is on;
    # detailed placement legalises it
    set box [$inst getBBox]
    set half [expr {[$leaf_master getWidth] / 2}]
    set margin [expr {[$block getDbUnitsPerMicron] / 2}]
    if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
      set x [expr {[$box xMin] - $margin - 2 * $half}]
    } else {
      set x [expr {[$box xMax] + $margin}]
    }
    $twin setLocation $x [expr {$py - [$leaf_master getHeight] / 2}]
    $twin setPlacementStatus PLACED
    utl::info FLW 921 [format "macro clocks: %s/%s on %s beside it, twin of %s %.1f um away" \
      [$inst getName] $pin $name [$best getName] \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}


# Span of every leaf net of the clock trees (a net that a clock buffer drives
# and that reaches a pin other than a clock buffer's): the widest ones are listed,
# and the count over the limit is logged, so that a tree whose leaves reach
# across a macro (run r3, the top: 62 um across the merger, 459 ps of slew)
# shows at the tree stage rather than at sign-off
proc clock_net_spans {limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set y [$inst findITerm Y]
    if {$y eq "NULL" || [$y getNet] eq "NULL"} continue
    set net [$y getNet]
    set xs {}
    set ys {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]]} { set leaf 1 }
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || [llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
    lappend spans [list $span [$net getName] [llength $xs]]
  }
  set spans [lsort -real -decreasing -index 0 $spans]
  set over 0
  foreach entry $spans {
    if {[lindex $entry 0] > $limit} { incr over }
  }
  utl::info FLW 923 [format "clock leaf nets: %d, %d with a pin box over %.0f um (half perimeter)" \
    [llength $spans] $over $limit]
  foreach entry [lrange $spans 0 4] {
    lassign $entry span name pins
    utl::info FLW 924 [format "clock leaf net %s: %.1f um, %d pins" $name $span $pins]
  }
}
