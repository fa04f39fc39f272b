# ----------------------------------------------------------------------------
# eco_slew.tcl : last slew misses on the routed database, without rerouting
# ----------------------------------------------------------------------------

# Every ECO round routes its nets again, and a route can come out slower
# than the one that the round's repair saw: run r9's first round left two
# pins over the slew limit (a 92 um net on M3), its second round one at
# 120.7 ps. This stage changes no wire. It extracts the routed database,
# and the driver of every pin whose slew lies within the margin of its limit
# (FLOW_SLEW_SWAP_MARGIN percent, 10 by default) or over it takes the SLVT
# cell of the same function and size, whose layout is the same: the stage
# checks size and pin shapes and leaves a cell whose twin differs. A faster
# driver takes hold slack from the paths through it, and the flat run's hold
# at the slice inputs lay about 5 ps under the top's own (run r9), so a swap
# is undone when the hold slack at the driver's output, under the
# functional constraints, falls below 5 ps (FLOW_SLEW_SWAP_HOLD) or below
# its value before the swap where that was less. A pin left over its limit
# is named in a warning and the database is written as it is, for sign-off
# to judge. So is a swap that takes the slew on a net feeding the driver
# over the target, or higher where it was over already.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)

set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_LIB_DIR)/layer_rc.tcl

# Parasitics of the routed wires: a given SPEF, or extracted here. These
# lines repeat eco_repair.tcl's; they move to one file at that script's next
# change, since a change to it reruns every partition's ECO round.
if {![info exists ::env(FLOW_SPEF)] || $::env(FLOW_SPEF) eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::env(FLOW_SPEF) $::env(RESULTS_DIR)/eco_slew_before.spef
  write_spef $::env(FLOW_SPEF)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_SPEF)
}

set margin 10
if {[info exists ::env(FLOW_SLEW_SWAP_MARGIN)]} { set margin $::env(FLOW_SLEW_SWAP_MARGIN) }
set block [ord::get_db_block]
set db [ord::get_db]

puts "Before the swaps:"
report_check_types -max_slew -violators

# Pins and ports at or over the target, as the limit check itself lists
# them with the limit lowered to the target; every line of its report must
# be read
proc eco_slew_pins {limit target} {
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> name slew]} {
      utl::error FLW 968 "eco slew: line not read in the slew report: $line"
    }
    lappend found [list $name $slew]
  }
  return $found
}

# The instance that drives a pin's or a port's net, or "" for a port
proc eco_slew_driver {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 961 "eco slew: no pin or port $name" }
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { utl::error FLW 961 "eco slew: no pin or port $name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { utl::error FLW 961 "eco slew: no pin or port $name" }
    if {[$iterm isOutputSignal]} { return $inst }
    set net [$iterm getNet]
  }
  if {$net eq "NULL"} { utl::error FLW 962 "eco slew: no net at $name" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The SLVT twin of a master, if its layout matches
proc eco_slew_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} { return "" }
  set other [[ord::get_db] findMaster $twin]
  if {$other eq "NULL"} { return "" }
  if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} { return "" }
  foreach mterm [$master getMTerms] {
    set match [$other findMTerm [$mterm getName]]
    if {$match eq "NULL"} { return "" }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set others {}
    foreach mpin [$match getMPins] {
      foreach box [$mpin getGeometry] {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $boxes] ne [lsort $others]} { return "" }
  }
  return $other
}

# The worst slew on the nets that feed an instance: an SLVT cell's inputs
# load them more (on run r9's first-round finals, a swap took a slice
# input from under the target to 113 ps)
proc eco_slew_feed {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

proc eco_slew_hold {inst} {
  set slack inf
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $slack} { set slack $value }
  }
  return $slack
}

set hold_floor 5
if {[info exists ::env(FLOW_SLEW_SWAP_HOLD)]} { set hold_floor $::env(FLOW_SLEW_SWAP_HOLD) }

set limit [sta::max_slew_check_limit]
set target [expr {$limit * (1.0 - $margin / 100.0)}]
utl::info FLW 960 "eco slew: limit [format %.1f $limit] ps, swaps from [format %.1f $target] ps"
set hold_before [sta::worst_slack_cmd min]
set swapped 0
set kept {}
set done [dict create]
foreach entry [lsort -real -decreasing -index 1 [eco_slew_pins $limit $target]] {
  lassign $entry name slew
  set inst [eco_slew_driver $name]
  if {$inst eq ""} {
    lappend kept "$name (driven by a port)"
    continue
  }
  if {[dict exists $done [$inst getName]]} continue
  dict set done [$inst getName] 1
  set master [$inst getMaster]
  set twin [eco_slew_twin $master]
  if {$twin eq ""} {
    lappend kept "$name ([$inst getName] [$master getName])"
    continue
  }
  set before [eco_slew_hold $inst]
  set feed_before [eco_slew_feed $inst]
  $inst swapMaster $twin
  set hold [eco_slew_hold $inst]
  set feed [eco_slew_feed $inst]
  if {$hold < $hold_floor && $hold < $before} {
    $inst swapMaster $master
    lappend kept "$name ([$inst getName]: hold [format %.1f $hold])"
    continue
  }
  if {$feed > $target && $feed > $feed_before} {
    $inst swapMaster $master
    lappend kept "$name ([$inst getName]: input net slew [format %.1f $feed])"
    continue
  }
  incr swapped
  utl::info FLW 964 "eco slew: $name at $slew ps, [$inst getName] to [$twin getName]"
}
utl::info FLW 965 "eco slew: $swapped drivers swapped, [llength $kept] pins without a swap: $kept"
utl::info FLW 966 "eco slew: worst hold slack [sta::format_time $hold_before 2] ps before, [sta::format_time [sta::worst_slack_cmd min] 2] ps after"

puts "After the swaps, pins within the margin:"
set left 0
foreach entry [eco_slew_pins $limit $target] {
  lassign $entry name slew
  puts "  $name $slew ps"
  if {$slew > $limit} { incr left }
}
if {$left} { utl::warn FLW 967 "eco slew: $left pins still over their slew limit" }
orfs_write_db $::env(FLOW_ECO_ODB)
