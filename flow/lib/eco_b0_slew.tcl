# ----------------------------------------------------------------------------
# eco_b0_slew.tcl : last B0 slew misses on the routed database
# ----------------------------------------------------------------------------

# The B0 round repairs slew on global routes, and a detailed route can come
# out slower: the merger's first B0 database kept 5 data pins at 93.5 ps
# against 90 ps at SS. Here the driver of every data pin within
# FLOW_B0_SLEW_SWAP_MARGIN percent of the limit, or over it, takes the SLVT
# cell of the same function, size and layout, so no wire changes. A swap is
# undone where the hold slack at the driver's output falls under
# FLOW_B0_SLEW_HOLD and under its value before. A net that no swap brings
# under the limit is split by a buffer and routed again. Clock pins are left
# out, since the clock tree is frozen.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)

set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_en test_mode}]
source $::env(FLOW_LIB_DIR)/layer_rc.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_SPEF)
}

set block [ord::get_db_block]
set limit 90.0
set target [expr {$limit * (1.0 - $::env(FLOW_B0_SLEW_SWAP_MARGIN) / 100.0)}]
set hold_floor $::env(FLOW_B0_SLEW_HOLD)

# Data pins at or over a slew, as the limit check lists them with the
# design's limit set to that slew; every line of the report must be read
proc eco_b0_slow_pins {slew} {
  set_max_transition $slew [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set text [sta::redirect_string_end]
  set_max_transition 120 [current_design]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> name value]} {
      utl::error FLW 991 "eco b0 slew: line not read in the slew report: $line"
    }
    # Brackets of a bus bit match as they are, those of a name only escaped
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
    if {$pin ne "" && [sta::is_clock $pin]} continue
    lappend found [list $name $value $pin]
  }
  return $found
}

# The net of a slow pin, or of a slow port (the report names ports as pins)
proc eco_b0_net_of {name pin} {
  if {$pin ne ""} { return [get_nets -quiet -of_objects $pin] }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
  set net [get_nets -quiet [[$bterm getNet] getName]]
  if {$net eq ""} { set net [get_nets -quiet [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]] }
  return $net
}

source [file join $::env(FLOW_LIB_DIR) eco_b0_common.tcl]

proc eco_b0_slack {} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
      puts [format "  %-5s %-4s slack %8.2f ps at %s" $corner $side [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts "Before the swaps:"
report_check_types -max_slew -violators
eco_b0_slack
set done [dict create]
set swapped 0
set kept {}
foreach entry [lsort -real -decreasing -index 1 [eco_b0_slow_pins $target]] {
  lassign $entry name value pin
  # An output port's pin is read through its net: the top's scan_out[1]
  # was kept at 96.5 ps with a BUFx3 LVT driver 62 um away
  set net [eco_b0_net_of $name $pin]
  if {$net eq ""} {
    lappend kept "$name (no net)"
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    lappend kept "$name (driven by a port)"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $done [$inst getName]]} continue
  dict set done [$inst getName] 1
  set master [$inst getMaster]
  set twin [eco_b0_twin $master]
  if {$twin eq ""} {
    lappend kept "$name ([$inst getName] [$master getName])"
    continue
  }
  set before [eco_b0_hold $cell]
  $inst swapMaster $twin
  set after [eco_b0_hold $cell]
  if {$after < $hold_floor && $after < $before} {
    $inst swapMaster $master
    lappend kept "$name ([$inst getName]: hold [format %.1f $after] ps)"
    continue
  }
  incr swapped
  utl::info FLW 992 "eco b0 slew: $name at $value ps, [$inst getName] to [$twin getName]"
}
utl::info FLW 993 "eco b0 slew: $swapped drivers swapped, [llength $kept] pins without a swap: $kept"

# Where a pin is still over the limit, its driver's own inputs get faster
# drivers, which sharpens the driver's output: the merger's first B0
# database kept an OAI21x1 net at 91.9 ps whose driver was SLVT already
set faster 0
foreach entry [eco_b0_slow_pins $limit] {
  lassign $entry name value pin
  if {$pin eq ""} continue
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  # Only a combinational driver's output slew follows its inputs' slews. A
  # partition's or a flip-flop's output does not: on the top's release
  # database, 568 drivers of a slice's inputs were swapped for a merger pin
  # that the slice drives, and none of them could help (run r19).
  set driver_master [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster]
  if {[$driver_master getType] eq "BLOCK" || [$driver_master isSequential]} continue
  foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq "" || [sta::is_clock $input]} continue
    set source [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$source eq ""} continue
    set cell [get_cells -of_objects $source]
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $done [$inst getName]]} continue
    dict set done [$inst getName] 1
    set master [$inst getMaster]
    set twin [eco_b0_twin $master]
    if {$twin eq ""} continue
    set before [eco_b0_hold $cell]
    $inst swapMaster $twin
    if {[eco_b0_hold $cell] < $hold_floor && [eco_b0_hold $cell] < $before} {
      $inst swapMaster $master
      continue
    }
    incr faster
    utl::info FLW 995 "eco b0 slew: $name at $value ps, [$inst getName] ahead of its driver to [$twin getName]"
  }
}
utl::info FLW 996 "eco b0 slew: $faster drivers ahead of slow drivers swapped"

# Setup under FLOW_B0_SETUP_FLOOR at either corner, on the extracted wires:
# the combinational cells of the worst path take their SLVT twins, which
# moves nothing, until the floor is reached or the path has no cell left to
# swap. A swap stays unless hold at the cell's output falls under
# FLOW_B0_SLEW_HOLD and under its value before. The top's first B0 database
# missed setup at SS by 24.3 ps from ing2_valid into
# u_ingress2.slice_flit[55], a path on which the round's transition repair
# had put repeaters; the round repairs setup there only before routing.
# (eco_b0_worst_setup is in eco_b0_common.tcl)
set floor $::env(FLOW_B0_SETUP_FLOOR)
set sped [eco_b0_setup_swaps $floor $hold_floor]
set slack [lindex [eco_b0_worst_setup] 0]
utl::info FLW 978 "eco b0 slew: [llength $sped] cells on setup paths to SLVT, worst setup [format %.2f $slack] ps (floor $floor ps)"

# A net still over the limit gets a buffer halfway between its driver and
# the centre of its loads, and only the two halves are routed: the merger's
# OAI21x1 net above runs 29.6 um to its one load. The points are the pins',
# not the cells' centres: at the top a partition's pin lies at its edge,
# and a split halfway to the partition's centre put the buffer of slice 0's
# cand_pkt[44] 75 um off the net's path, which then ran 105 um (157.2 ps,
# run r17). A port is a driver or a load at its pin. A halfway point over a
# partition or macro moves to the nearest point outside it
# (eco_b0_outside), so that legalization does not take the buffer beside a
# load: the top's net8823 crosses the merger, and its buffer went to
# slice 2's pin (98.4 ps before the buffer, run r17).
proc eco_b0_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_b0_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} { return [list $x $y] }
  return [eco_b0_centre [[$iterm getInst] getBBox]]
}

# The nearest point to (x, y) at least a micron outside every partition and
# macro, within the core
proc eco_b0_outside {x y} {
  set block [ord::get_db_block]
  set halo [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ni {BLOCK}} continue
      set box [$inst getBBox]
      set x1 [expr {[$box xMin] - $halo}]
      set y1 [expr {[$box yMin] - $halo}]
      set x2 [expr {[$box xMax] + $halo}]
      set y2 [expr {[$box yMax] + $halo}]
      if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
      set best {}
      foreach {distance nx ny} [list [expr {$x - $x1}] $x1 $y [expr {$x2 - $x}] $x2 $y \
                                     [expr {$y - $y1}] $x $y1 [expr {$y2 - $y}] $x $y2] {
        if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} continue
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
      }
      if {$best eq ""} continue
      lassign $best distance x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

proc eco_b0_split {net index} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set from ""
  set to {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set from [eco_b0_centre [$bterm getBBox]]
    } else {
      lappend to [eco_b0_centre [$bterm getBBox]]
    }
  }
  if {$driver ne ""} { set from [eco_b0_pin_xy $driver] }
  foreach iterm $loads { lappend to [eco_b0_pin_xy $iterm] }
  # A port-to-port net has no cell to move
  if {$from eq "" || ![llength $to] || ($driver eq "" && [llength $to] != [llength $loads])} { return "" }
  set sx 0
  set sy 0
  foreach point $to {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  set x [expr {([lindex $from 0] + $sx / [llength $to]) / 2}]
  set y [expr {([lindex $from 1] + $sy / [llength $to]) / 2}]
  lassign [eco_b0_outside $x $y] x y
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master eco_b0_split_$index]
  set inner [odb::dbNet_create $block eco_b0_split_net_$index]
  if {$driver ne ""} {
    # The driver moves to the new net, and the buffer drives the net with its
    # loads and any output port
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    # An input port keeps its net, and the loads move to the new one
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  return $buffer
}

set split {}
set nets [dict create]
foreach entry [eco_b0_slow_pins $limit] {
  lassign $entry name value pin
  set net [eco_b0_net_of $name $pin]
  if {$net eq ""} continue
  set net [sta::sta_to_db_net $net]
  dict set nets [$net getName] $net
}

# Hold on the routed wires: the round repaired it on global routes, and the
# slice's first B0 database came out at +0.8 ps at FF where the round had
# left 6 ps. Endpoints under the margin get hold buffers here, in the same
# placement and route as the splits.
set hold_margin $::env(FLOW_B0_HOLD_MARGIN)
set short [find_timing_paths -path_delay min -group_path_count 1 -slack_max $hold_margin]
utl::info FLW 989 "eco b0 slew: hold [format %.2f [get_property [lindex $short 0] slack]] ps at worst, margin $hold_margin ps"

# An A0 cell at its A0 place with another orientation would have its supply
# pins on the wrong rails (the slice's first B0 final failed its supply
# check on three such cells, which the round had given back their place but
# not their orientation). The round now restores both; this guard stays and
# counts such cells (FLW 987), gives them their A0 orientation and routes
# their nets again.
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $::env(FLOW_A0_ODB)
set a0_block [[$a0_db getChip] getBlock]
set flipped {}
foreach inst [$block getInsts] {
  set old [$a0_block findInst [$inst getName]]
  if {$old eq "NULL" || [$old getLocation] ne [$inst getLocation] || [$old getOrient] eq [$inst getOrient]} continue
  lappend flipped [list $inst [$old getOrient] {*}[$old getLocation]]
}
utl::info FLW 987 "eco b0 slew: [llength $flipped] A0 cells at their A0 place with another orientation"

# A partition's routes stay inside its A0 extent (b0_extent.tcl)
source [file join $::env(FLOW_LIB_DIR) b0_extent.tcl]
set extent_obstructions {}
if {$::env(FLOW_B0_KEEP_EXTENT)} {
  set extent_obstructions [b0_extent_obstruct $a0_block $block]
}

if {[dict size $nets] || [llength $short] || [llength $flipped]} {
  # The level's wrapper of the routers holds here too, as in the round: at
  # the top it opens M7 over the partitions to global routing and moves the
  # guides out of the partitions' M5 and M6 obstructions before detailed
  # routing. Without it the top's first B0 build rerouted net10757 over
  # 284 um where A0 had 130 um (86 um of M4 and 94 um of M6 added), and its
  # driver's load pin reached 168.5 ps at SS.
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && [file exists $::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  remove_fillers
  global_route -start_incremental
  foreach entry $flipped {
    lassign $entry inst orient x y
    $inst setOrient $orient
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  set pins_before [dict create]
  foreach net [$block getNets] { dict set pins_before [$net getName] [llength [$net getITerms]] }
  # Every A0 cell is held, so that only cells that B0 added move
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$a0_block findInst [$inst getName]] ne "NULL"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set index 0
  foreach net [dict values $nets] {
    set buffer [eco_b0_split $net [incr index]]
    if {$buffer eq ""} {
      utl::warn FLW 997 "eco b0 slew: [$net getName] not split"
      continue
    }
    lappend split [$net getName]
    utl::info FLW 998 "eco b0 slew: [$net getName] split by [$buffer getName]"
  }
  if {[llength $short]} {
    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(FLOW_B0_SETUP_MARGIN) \
      -max_buffer_percent 1
  }
  set places [dict create]
  foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Nets whose pins changed, or whose B0 cells legalization moved
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr changed
      }
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] == [llength [$net getITerms]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  utl::info FLW 999 "eco b0 slew: [llength $split] nets split, $changed nets new or changed, routed again: $split"
  global_route -end_incremental
  # A pin that the router finds without access has its net routed too
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/b0_slew_drc.rpt} message]} break
    set pins {}
    if {[file readable $log]} {
      set stream [open $log]
      set pins [lsort -unique [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
        [read $stream]] {set pin}]]
      close $stream
    }
    if {$attempt > 3 || ![llength $pins]} { error $message }
    global_route -start_incremental
    foreach pin $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst eq "NULL"} { error "eco b0 slew: no instance for pin $pin" }
      set wire [[[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    utl::warn FLW 990 "eco b0 slew: detailed route stopped on pins without access, their nets routed again: $pins"
  }
  source [file join $::env(FLOW_LIB_DIR) drc_cleanup.tcl]
  drc_cleanup $::env(REPORTS_DIR)/b0_slew_drc.rpt 3
  filler_placement $::env(FILL_CELLS)
  global_connect
  estimate_parasitics -global_routing
  utl::info FLW 988 "eco b0 slew: the figures below use global-route parasitics for every net"
}

puts "After the swaps, data pins over $limit ps:"
set left [eco_b0_slow_pins $limit]
foreach entry $left { puts "  [lindex $entry 0] [lindex $entry 1] ps" }
if {[llength $left]} { utl::warn FLW 994 "eco b0 slew: [llength $left] data pins still over $limit ps" }
eco_b0_slack
b0_extent_clear $extent_obstructions
orfs_write_db $::env(FLOW_ECO_ODB)
