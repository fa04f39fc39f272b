# ----------------------------------------------------------------------------
# eco_b0_common.tcl : procedures of the B0 stages after routing
# ----------------------------------------------------------------------------

# Sourced by the post-route stage (eco_b0_slew.tcl) and the setup stage
# (eco_b0_setup.tcl), after the database, constraints and parasitics are
# read.

# The SLVT twin of a master, if its size and pin shapes are the same
proc eco_b0_twin {master} {
  if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name]} { return "" }
  set other [[ord::get_db] findMaster $name]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set match [$other findMTerm [$mterm getName]]
    if {$match eq "NULL"} { return "" }
    set shapes {}
    foreach term [list $mterm $match] {
      set boxes {}
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes [lsort $boxes]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} { return "" }
  }
  return $other
}

# The worst hold slack at a cell's outputs
proc eco_b0_hold {cell} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $slack} { set slack $value }
  }
  return $slack
}

# The worst setup path's slack and pins, over both corners. A path found by
# find_timing_paths is freed by the next search, so each is read at once.
proc eco_b0_worst_setup {} {
  set worst ""
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]]
    }
  }
  return $worst
}

# Cells of the worst setup path to their SLVT twins, which moves nothing,
# until setup at both corners reaches floor or the path has no cell left
# to swap. A swap stays unless hold at the cell's output falls under
# hold_floor and under its value before. Returns the swapped cells' names.
proc eco_b0_setup_swaps {floor hold_floor} {
  set sped {}
  set tried [dict create]
  for {set pass 1} {$pass <= 200} {incr pass} {
    lassign [eco_b0_worst_setup] slack pins
    if {$slack eq "" || $slack >= $floor} break
    set changed 0
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
      if {$pin eq "" || [get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} continue
      dict set tried [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] eq "BLOCK"} continue
      set twin [eco_b0_twin $master]
      if {$twin eq ""} continue
      set before [eco_b0_hold $cell]
      $inst swapMaster $twin
      if {[eco_b0_hold $cell] < $hold_floor && [eco_b0_hold $cell] < $before} {
        $inst swapMaster $master
        continue
      }
      lappend sped [$inst getName]
      incr changed
    }
    if {!$changed} break
  }
  return $sped
}
