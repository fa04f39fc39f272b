# ----------------------------------------------------------------------------
# eco_b0.tcl : revision B0 timing ECO on a routed A0 database
# ----------------------------------------------------------------------------

# B0 raises the hold uncertainty to 10 ps and lowers the data-net transition
# limit to 90 ps (the B0 constraints). The A0 cells stay where they are: new
# cells go into the whitespace left by the fillers, and a resized cell may
# move only as far as legalization needs (the stage fails past
# FLOW_B0_MAX_MOVE). The clock nets keep their A0 wires, and every other
# net is routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)

# Constraints with the test inputs free, so that hold repair also sees the
# shift paths, as in the A0 rounds. Setup from the free test inputs is false
# at the functional period (eco_repair.tcl).
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_en test_mode}]
source $::env(FLOW_LIB_DIR)/layer_rc.tcl

# Parasitics of the A0 routes, one read for each corner
if {![info exists ::env(FLOW_SPEF)] || ![file isfile $::env(FLOW_SPEF)]} {
  utl::error FLW 980 "eco b0: no SPEF of the A0 database given (FLOW_SPEF)"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
# A partition's routes stay inside its A0 extent (b0_extent.tcl), read here
# from the database just loaded
source [file join $::env(FLOW_LIB_DIR) b0_extent.tcl]
set extent_obstructions {}
if {$::env(FLOW_B0_KEEP_EXTENT)} {
  set extent_obstructions [b0_extent_obstruct $block $block]
}
set hold_margin $::env(FLOW_B0_HOLD_MARGIN)
set slew_margin $::env(FLOW_B0_SLEW_MARGIN)
set max_move    $::env(FLOW_B0_MAX_MOVE)

proc eco_b0_figures {label} {
  puts "$label:"
  report_check_types -max_slew -max_capacitance -violators
  foreach corner $::env(CORNERS) {
    puts [format "  %-5s setup %8.2f ps  hold %8.2f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts [format "  hold violations %d" [llength [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]]
}
eco_b0_figures "A0 database under the B0 constraints"

# ----------------------------------------------------------------------------
# A0 cells
# ----------------------------------------------------------------------------

set fixed_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
set a0 [dict create]
foreach inst [$block getInsts] {
  dict set a0 [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The incremental routes follow every edit from here on. The level's wrapper
# of the global router holds too, as in the A0 rounds.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && [file exists $::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
remove_fillers
global_route -start_incremental

# Transition first: repair_design resizes the driver of a slow net before it
# buffers one. The margin covers the new nets, which carry no wire
# parasitics until they are routed. The resizer reads only a design-wide
# transition limit, not the B0 limit of data paths, so it runs with the B0
# figure on every net, and the design gets its A0 limit (120 ps) back after
# it. The repair leaves clock nets alone.
set_max_transition 90 [current_design]

# Drivers of the slow data nets first take the SLVT cell of the same size
# and layout, which moves nothing and speeds the path up, where buffering
# a long net on a critical path would slow it: buffers alone took the
# slice's setup at SS from +6.6 to -18.9 ps.
set target [expr {90.0 * (1.0 - $slew_margin / 100.0)}]
set_max_transition $target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 100000
set text [sta::redirect_string_end]
set_max_transition 90 [current_design]
set swapped {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
    utl::error FLW 986 "eco b0: line not read in the slew report: $line"
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" || [sta::is_clock $pin]} continue
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} twin]} continue
  set other [[ord::get_db] findMaster $twin]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} continue
  $inst swapMaster $other
  lappend swapped [$inst getName]
}
utl::info FLW 987 "eco b0: [llength $swapped] drivers of nets over [format %.1f $target] ps to SLVT"
eco_b0_figures "After the SLVT swaps"

repair_design -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN)
set_max_transition 120 [current_design]
eco_b0_figures "After the slew repair"

# Hold at the B0 uncertainty plus a margin for what flat timing adds at a
# partition's ports. Setup at both corners keeps at least FLOW_B0_SETUP_MARGIN.
repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(FLOW_B0_SETUP_MARGIN) \
  -max_buffer_percent $::env(FLOW_B0_MAX_BUFFER_PERCENT)
eco_b0_figures "After the hold repair (new nets without wires)"

# Setup that the repairs took below the floor is won back by sizing alone.
# The floor leaves room for the new nets' wires, which the repair did not
# see.
set floor $::env(FLOW_B0_SETUP_FLOOR)
if {[worst_slack -max -corner slow] < $floor || [worst_slack -max -corner fast] < $floor} {
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  repair_timing -setup -setup_margin $floor -sequence sizeup,swap
  eco_b0_figures "After the setup recovery"
}
if {[info exists ::env(FLOW_B0_REPAIR_ONLY)] && $::env(FLOW_B0_REPAIR_ONLY)} {
  utl::info FLW 988 "eco b0: repair only, nothing written"
  exit
}

# ----------------------------------------------------------------------------
# Legalization with the A0 cells held
# ----------------------------------------------------------------------------

# Every A0 cell whose cell is unchanged is held, and a resized cell may move
# no further than FLOW_B0_MAX_MOVE. The placement is checked at once, since
# a fault found after routing loses the route.
proc eco_b0_legalize {} {
  upvar #0 a0 a0 block block max_move max_move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $a0 $name] || [[$inst getMaster] getName] ne [lindex [dict get $a0 $name] 0]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Until no resized cell is past the limit: each pass gives such cells their
  # A0 cell and place back and places the rest again. Holding the resized
  # cells in later passes left a reverted cell on top of one in the slice.
  set reverted {}
  for {set pass 1} {$pass <= 5} {incr pass} {
    detailed_placement
    set back {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $a0 $name] || [$inst getPlacementStatus] eq "LOCKED"} continue
      lassign [dict get $a0 $name] master x0 y0 orient0
      if {[[$inst getMaster] getName] eq $master} continue
      lassign [$inst getLocation] x y
      if {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron]) <= $max_move} continue
      # Cell, orientation and place all go back to A0: a cell moved to
      # another row takes that row's orientation, and given back its place
      # alone it would have its supply pins on the wrong rails.
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient0
      $inst setLocation $x0 $y0
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      lappend back $name
    }
    if {![llength $back]} break
    lappend reverted {*}$back
  }
  if {[llength $reverted]} {
    utl::info FLW 985 "eco b0: [llength $reverted] resized cells back to A0, moved too far: [lrange $reverted 0 9]"
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
eco_b0_legalize

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every signal net is routed again, the clock nets aside, which keep their A0
# wires. Routing only the changed nets, with their A0 neighbours, stopped
# the detailed router on pins without access (DRT-1231) in both partitions:
# it rips up A0 nets beside its new routes, and their pins had no access
# computed (the slice's count_q[8] D pin of cluster 6, three times, and a
# scan input of the merger in the second iteration).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
utl::info FLW 984 "eco b0: $rerouted nets to route again"
global_route -end_incremental
set route_args {-congestion_iterations 30 -verbose}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && $::env(GLOBAL_ROUTE_ARGS) ne ""} {
  set route_args $::env(GLOBAL_ROUTE_ARGS)
}
global_route {*}$route_args

# The repairs again on the new global routes, as in the A0 rounds, with the
# A0 cells held where they stand. FLOW_B0_GRT_REPAIR says which: "all", or
# "slew" alone (the top). The clock nets keep their A0 wires and have no
# global route, so this estimate gives them no wire load, and the clock
# arrivals that hold and setup read here are not those of the layout: on
# the top's A0 database, hold at FF read -54.0 ps where the extracted wires
# give +2.8 ps, and a hold repair took 629 buffers, past the allowance of 5%
# of cells. Transition of data nets does not depend on the clock, and
# without this repair the top's rerouted nets reached 187 ps after detailed
# routing. The stage after detailed routing repairs hold on extracted wires.
estimate_parasitics -global_routing
eco_b0_figures "On the new global routes"
set grt_repair $::env(FLOW_B0_GRT_REPAIR)
if {$grt_repair ni {all slew}} {
  utl::error FLW 983 "eco b0: FLOW_B0_GRT_REPAIR is '$grt_repair', not all or slew"
}
set_max_transition 90 [current_design]
repair_design -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN)
set_max_transition 120 [current_design]
if {$grt_repair eq "all"} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(FLOW_B0_SETUP_MARGIN) \
    -max_buffer_percent $::env(FLOW_B0_MAX_BUFFER_PERCENT)
  if {[worst_slack -max -corner slow] < $floor || [worst_slack -max -corner fast] < $floor} {
    repair_timing -setup -setup_margin $floor -sequence sizeup,swap
  }
}
eco_b0_figures "After the repair on the global routes ($grt_repair)"
global_route -start_incremental
eco_b0_legalize
global_route -end_incremental

# Cells added, resized and moved against A0
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $a0 $name]} {
    if {[[$inst getMaster] getType] ni $fixed_types} { incr added }
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $a0 $name] 0]} {
    incr resized
  }
}
set removed 0
set moved {}
dict for {name record} $a0 {
  set inst [$block findInst $name]
  if {$inst eq "NULL" && [[[ord::get_db] findMaster [lindex $record 0]] getType] in $fixed_types} continue
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - [lindex $record 1]) + abs($y - [lindex $record 2])) / double([$block getDbUnitsPerMicron])}]
  if {$distance > 0} { lappend moved [list $name $distance] }
}
set moved [lsort -real -decreasing -index 1 $moved]
set cells [llength [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] in $fixed_types} continue
  set inst
}]]
utl::info FLW 981 "eco b0: $added cells added, $resized resized, $removed removed, [llength $moved] moved, $cells cells"
if {[llength $moved]} {
  utl::info FLW 982 "eco b0: largest moves (um): [lrange $moved 0 9]"
  if {[lindex $moved 0 1] > $max_move} {
    utl::error FLW 983 "eco b0: [lindex $moved 0 0] moved [lindex $moved 0 1] um, over $max_move um"
  }
}

# A pin that the detailed router still finds without access has its net
# routed again. The router names the pin only in the log, which is read back.
set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt} message]} break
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
    if {$inst eq "NULL"} { error "eco b0: no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  utl::warn FLW 990 "eco b0: detailed route stopped on pins without access, their nets routed again: $pins"
}
source [file join $::env(FLOW_LIB_DIR) drc_cleanup.tcl]
drc_cleanup $::env(REPORTS_DIR)/b0_route_drc.rpt 3

# ----------------------------------------------------------------------------
# Fillers, supplies and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The finishing stage reads the constraints beside the database
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
b0_extent_clear $extent_obstructions
orfs_write_db $::env(FLOW_ECO_ODB)
