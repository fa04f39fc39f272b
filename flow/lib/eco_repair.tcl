# ----------------------------------------------------------------------------
# eco_repair.tcl : slew repair on the routed database
# ----------------------------------------------------------------------------

# The electrical limits are judged on every net, constant ones too, while
# the flow's repair skips a net under case analysis. This round reads the
# constraints with the test inputs free, buffers output ports that meet
# logic, repairs the nets over their limits and the setup misses by sizing,
# and routes only what changed.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)

set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# Setup from the free test inputs is false at the functional period, as after
# the tree (clock.tcl); their hold paths stay in, for the shift mode. With
# both timed, the top's ECO in run r4 spent its setup repair on -415 ps
# into the slices' scan enable pins.
set_false_path -setup -from [get_ports {scan_en test_mode}]
source $::env(FLOW_LIB_DIR)/layer_rc.tcl

# Parasitics of the routed wires: a given SPEF, or extracted here
if {![info exists ::env(FLOW_SPEF)] || $::env(FLOW_SPEF) eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::env(FLOW_SPEF) $::env(RESULTS_DIR)/eco_before.spef
  write_spef $::env(FLOW_SPEF)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

puts "Before the repair:"
report_check_types -max_slew -max_capacitance -violators

# Where each cell stands, and what it is
set block [ord::get_db_block]
proc eco_signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [eco_signature $inst]
}

# Repair
# The level's wrapper for the incremental routes holds here too (at the top,
# it lets them keep any channel overflow). The layer derating comes with the
# database: sourcing FASTROUTE_TCL again here made the slice's incremental
# route stop with GRT-0232 (run r4), where run r3 had routed without it.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && [file exists $::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
# Every signal wire goes unless a level sets FLOW_ECO_REROUTE_ALL to 0: with
# only the changed nets cleared, detailed routing stopped on stale wires
# (connectivity breaks, then a crash) in two of the slice's rounds in run r3
# and in the merger's round in run r4. All nets are then routed globally
# afresh: the incremental route of every net stopped with GRT-0232 in the
# slice in run r4, where the stage's own global route had no overflow.
set reroute_all [expr {![info exists ::env(FLOW_ECO_REROUTE_ALL)] || $::env(FLOW_ECO_REROUTE_ALL)}]
remove_fillers
if {!$reroute_all} {
  global_route -start_incremental
}
set before [dict create]
foreach net [$block getNets] { dict set before [$net getName] [llength [$net getITerms]] }
# A switching output port must meet a buffer, not the logic that also reads
# its net (the last flop of a scan chain, for one)
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set master [[$driver getInst] getMaster]
  if {[regexp {^(BUF|TIE)} [$master getName]] && [llength [$net getITerms]] == 1} continue
  # The port keeps its net, whose name is the port's; the driver and the
  # other loads move to a new net in front of the buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
    eco_port_[incr port_buffers]]
  set inner [odb::dbNet_create $block eco_port_net_$port_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  lassign [$driver getAvgXY] found x y
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 931 "eco: $port_buffers output ports given a buffer"
global_connect

# The flow's slew margin (25%) brings the slew target under the 90 ps of the
# B0 revision's net count (design review DR10); with no margin, the top's
# routed nets kept 913 over 90 ps (run r3)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# The margin covers the change from the estimated wires of new nets and the
# new routes of moved ones: with none, the slice kept -10 ps after routing
repair_timing -setup -setup_margin 20 -sequence sizeup,swap
# Hold repair where a level asks for it (FLOW_ECO_HOLD): the top, whose
# routed hold moved most from the tree's estimate (run r3)
if {[info exists ::env(FLOW_ECO_HOLD)] && $::env(FLOW_ECO_HOLD)} {
  # Hold repair that runs out of buffers (RSZ-0060) leaves the rest to
  # sign-off rather than stopping the round
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)} message]} {
    utl::warn FLW 932 "eco: hold repair stopped: $message"
  }
}
detailed_placement

# Nets whose pins changed, or whose cells moved, were resized or had their
# pins swapped, lose their wires
set changed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] != [llength [$net getITerms]]} {
    dict set changed $name $net
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [eco_signature $inst]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set changed [$net getName] $net }
  }
}

if {$reroute_all} {
  foreach net [$block getNets] { dict set changed [$net getName] $net }
}
set rerouted 0
foreach net [dict values $changed] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
utl::info FLW 930 "eco: $moved cells new, moved, resized or rewired, $rerouted nets to route again"
if {$reroute_all} {
  set route_args {-congestion_iterations 30 -verbose}
  if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && $::env(GLOBAL_ROUTE_ARGS) ne ""} {
    set route_args $::env(GLOBAL_ROUTE_ARGS)
  }
  global_route {*}$route_args

  # Repair again on the new global routes, as the flow's global-route stage
  # does: the repair above saw the new cells' nets without wires, and on the
  # top the routed nets then kept 1,187 slew misses up to 924 ps and -430 ps
  # of setup (run r4)
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin 20
  if {[info exists ::env(FLOW_ECO_HOLD)] && $::env(FLOW_ECO_HOLD)} {
    # Hold repair that runs out of buffers (RSZ-0060) leaves the rest to
  # sign-off rather than stopping the round
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)} message]} {
    utl::warn FLW 932 "eco: hold repair stopped: $message"
  }
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
} else {
  global_route -end_incremental
}

# Detailed route, filler cells and supplies
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
# Nets that detailed routing left with violations are routed again
source [file join $::env(FLOW_LIB_DIR) drc_cleanup.tcl]
drc_cleanup $::env(REPORTS_DIR)/eco_route_drc.rpt 3
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
puts "After the repair (global route parasitics):"
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(FLOW_ECO_ODB)
