# ----------------------------------------------------------------------------
# eco_slew.tcl : last slew misses on the routed database
# ----------------------------------------------------------------------------

# Every ECO round routes its nets again, and a route can come out slower
# than the one that the round's repair saw: run r9's first round left two
# pins over the slew limit (a 92 um net on M3), its second round one at
# 120.7 ps. This stage's swaps change no wire. It reads the routed
# database's parasitics (extracted by extract.tcl, in a process of its own),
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

# Parasitics of the routed wires, extracted in a process of their own
# (extract.tcl), since extraction here would drop the router's patches from
# the database that this stage writes
if {![info exists ::env(FLOW_SPEF)] || $::env(FLOW_SPEF) eq ""} {
  utl::error FLW 972 "eco slew: no SPEF of the routed database given (FLOW_SPEF)"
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

# A net still over the limit after the swaps, with FLOW_SLEW_SPLIT_LOADS
# loads or more (unset: none), is split: a buffer of its driver's cell at
# its loads' centre of gravity takes them over. In run r12 a clock net of
# the top's register tree ran 85 um from its driver in the west channel to
# 15 leaf buffers along the die's south edge, which the ECO rounds leave
# alone as the flow's repair skips clock nets: 165 to 192 ps at SS, and 178
# to 185 ps after its driver's swap. The fillers go and the new cell is
# legalized. Routing only the changed nets again on the routed database
# broke the connectivity of unchanged ones and crashed detailed routing in
# this stage (run r12), as in the ECO rounds of runs r3 and r4, so every
# signal net is then routed again as in an ECO round: a global route with
# the level's wrapper, a repair of slew, setup and hold on it, a detailed
# route and its cleanup. The fillers return and the block is extracted
# again.
proc eco_slew_signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}

proc eco_slew_split {net index} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} { return "" }
  set sx 0
  set sy 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr sx $x
    incr sy $y
  }
  set master [[$driver getInst] getMaster]
  set buffer [odb::dbInst_create $block $master eco_split_$index]
  set inner [odb::dbNet_create $block eco_split_net_$index]
  $inner setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} { $inner setNonDefaultRule [$net getNonDefaultRule] }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  set input ""
  set output ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  $input connect $net
  $output connect $inner
  set count [llength $loads]
  $buffer setLocation [expr {$sx / $count - [$master getWidth] / 2}] [expr {$sy / $count - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Nets that the cleanup round left with violations are routed once more in
# guides widened by a gcell on every side, clipped to the die: in run r12
# three cleanup rounds routed bcast_time[10] the same way each time,
# with an M6 line end 29 nm outside slice 3's west edge, in the gcell column
# beside it that the top's guide move (edge_guides.tcl) had given it
proc eco_slew_wide_cleanup {report} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set names [drc_cleanup_nets $report]
  global_route -start_incremental
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 973 "eco slew: no net $name in the database" }
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend nets $net
  }
  global_route -end_incremental
  foreach net $nets {
    set guides [$net getGuides]
    set gcell [tcl::mathfunc::min {*}[lmap guide $guides {
      set box [$guide getBox]
      expr {min([$box dx], [$box dy])}
    }]]
    foreach guide $guides {
      set box [$guide getBox]
      set wide [odb::new_Rect [expr {max([$die xMin], [$box xMin] - $gcell)}] \
        [expr {max([$die yMin], [$box yMin] - $gcell)}] [expr {min([$die xMax], [$box xMax] + $gcell)}] \
        [expr {min([$die yMax], [$box yMax] + $gcell)}]]
      set new [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $wide 0]
      $new setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
    }
  }
  utl::info FLW 974 "eco slew: [llength $nets] nets routed again in widened guides: [lrange $names 0 9]"
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $report
  set left [llength [drc_cleanup_nets $report]]
  if {$left} { utl::warn FLW 975 "eco slew: $left nets still with violations in widened guides" }
  return $left
}

set split_loads 0
if {[info exists ::env(FLOW_SLEW_SPLIT_LOADS)]} { set split_loads $::env(FLOW_SLEW_SPLIT_LOADS) }
set split {}
if {$split_loads > 0} {
  set nets [dict create]
  foreach entry [eco_slew_pins $limit $limit] {
    lassign $entry name slew
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {[$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] - 1 >= $split_loads} { dict set nets [$net getName] $net }
  }
  if {[dict size $nets]} {
    if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && [file exists $::env(PRE_GLOBAL_ROUTE_TCL)]} {
      source $::env(PRE_GLOBAL_ROUTE_TCL)
    }
    set places [dict create]
    foreach inst [$block getInsts] { dict set places [$inst getName] [eco_slew_signature $inst] }
    set route_args {-congestion_iterations 30 -verbose}
    if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && $::env(GLOBAL_ROUTE_ARGS) ne ""} {
      set route_args $::env(GLOBAL_ROUTE_ARGS)
    }
    remove_fillers
    set index 0
    foreach net [dict values $nets] {
      set buffer [eco_slew_split $net [incr index]]
      if {$buffer eq ""} { utl::warn FLW 969 "eco slew: [$net getName] not split (no cell driver)"; continue }
      lappend split [$net getName]
      utl::info FLW 970 "eco slew: [$net getName] split, [$buffer getName] ([[$buffer getMaster] getName]) at its loads"
    }
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $places $name] || [dict get $places $name] ne [eco_slew_signature $inst]} { incr moved }
    }
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      incr rerouted
    }
    utl::info FLW 971 "eco slew: [llength $split] nets split, $moved cells new, moved or rewired, $rerouted nets to route again"
    global_route {*}$route_args
    # The repair as in the ECO rounds (eco_repair.tcl): setup from the free
    # test inputs is false at the functional period
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    set_dont_use $::env(DONT_USE_CELLS)
    estimate_parasitics -global_routing
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin 20
    if {[info exists ::env(FLOW_ECO_HOLD)] && $::env(FLOW_ECO_HOLD)} {
      if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)} message]} {
        utl::warn FLW 932 "eco slew: hold repair stopped: $message"
      }
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_slew_drc.rpt
    source [file join $::env(FLOW_LIB_DIR) drc_cleanup.tcl]
    set report $::env(REPORTS_DIR)/eco_slew_drc.rpt
    if {[drc_cleanup $report 1]} { eco_slew_wide_cleanup $report }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    # The database is written before the extraction, which drops the
    # router's patches
    orfs_write_db $::env(FLOW_ECO_ODB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set ::env(FLOW_SPEF) $::env(RESULTS_DIR)/eco_slew_after.spef
    write_spef $::env(FLOW_SPEF)
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(FLOW_SPEF)
    }
    utl::info FLW 966 "eco slew: worst hold slack [sta::format_time [sta::worst_slack_cmd min] 2] ps after the splits"
  }
}

puts "After the swaps[expr {[llength $split] ? " and splits" : ""}], pins within the margin:"
set left 0
foreach entry [eco_slew_pins $limit $target] {
  lassign $entry name slew
  puts "  $name $slew ps"
  if {$slew > $limit} { incr left }
}
if {$left} { utl::warn FLW 967 "eco slew: $left pins still over their slew limit" }
if {![llength $split]} { orfs_write_db $::env(FLOW_ECO_ODB) }
