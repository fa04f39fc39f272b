# ----------------------------------------------------------------------------
# measure_b0.tcl : B0 slew and hold exposure of one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts [format "pass  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr ::failures
  }
}

proc note {name detail} {
  puts [format "note  %-28s %s" $name $detail]
}

proc give_up {detail} {
  puts [format "FAIL  %-28s %s" input $detail]
  puts ""
  puts "MEASURE B0 FAIL: nothing measured"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {FLOW_LEVEL FLOW_ODB FLOW_SDC FLOW_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set level         $::env(FLOW_LEVEL)
set timing_corner $::env(FLOW_CORNER)
set spef          [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
if {$level ni {tsm_slice tsm_merger tsm_top}} { give_up "unknown level '$level'" }
if {$timing_corner ni {slow typ fast}} { give_up "unknown corner '$timing_corner'" }

# Slew at SS and hold at FF, unless FLOW_MEASURE names one
set measure [expr {$timing_corner eq "fast" ? "hold" : "slew"}]
if {[info exists ::env(FLOW_MEASURE)] && $::env(FLOW_MEASURE) ne ""} { set measure $::env(FLOW_MEASURE) }
if {$measure ni {slew hold}} { give_up "unknown measurement '$measure'" }
if {$measure eq "hold" && $timing_corner ne "fast"} { give_up "hold is measured at the fast corner only" }
foreach path [list $::env(FLOW_ODB) $::env(FLOW_SDC) {*}$spef] {
  if {![file isfile $path]} { give_up "no file '$path'" }
}

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------

# One corner a session, because a session with both corners mixes their
# figures. read_liberty.tcl unsets its own variable named corner.
set ::env(CORNERS) $timing_corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} { give_up "database holds [$block getName], not $level" }

# Cells as counted for the targets, and whether the tree is built
set cells 0
set tree 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match clkbuf_* [$inst getName]]} { incr tree }
}
if {!$cells} { give_up "no standard cells in $::env(FLOW_ODB)" }

# Read as sign-off reads the mode, test inputs held
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built [expr {$tree > 0}]
read_sdc $::env(FLOW_SDC)
if {$tree} { set_propagated_clock [all_clocks] }

source $::env(FLOW_LIB_DIR)/layer_rc.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

note "database" [format "%s, %d cells, corner %s, %s" $level $cells $timing_corner [file tail $::env(FLOW_SDC)]]
note "parasitics" [expr {$spef ne "" ? "read from [file tail $spef]" : "no SPEF given, estimated from placement"}]
note "clocks" [expr {$tree ? "propagated through the built tree" : "ideal, no clock tree in the database"}]

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

# On a B0 database the limit itself is judged: FLOW_B0_ALLOWANCE 0 allows no
# net over it
set allowance [expr {int(0.05 * $cells)}]
if {[info exists ::env(FLOW_B0_ALLOWANCE)] && $::env(FLOW_B0_ALLOWANCE) ne ""} {
  set allowance $::env(FLOW_B0_ALLOWANCE)
}

# The B0 limit applies to data nets, so pins on the clock network are left
# out. A net counts once, at its worst pin.
if {$measure eq "slew"} {
  set slew_limit 90.0
  set slews {}
  set clock_nets {}
  foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    if {[sta::is_clock $pin]} {
      dict set clock_nets [get_full_name $net] 1
    } else {
      dict lappend slews [get_full_name $net] [get_property $pin slew_max]
    }
  }
  foreach port [get_ports *] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} { dict lappend slews [$net getName] [get_property $port slew_max] }
  }
  set nets 0
  set over 0
  set worst_net ""
  set worst_slew 0.0
  dict for {net values} $slews {
    if {[dict exists $clock_nets $net]} continue
    incr nets
    set slew [tcl::mathfunc::max {*}$values]
    if {$slew > $slew_limit} { incr over }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_net $net
    }
  }
  if {!$nets} { give_up "no data net timed" }
  set corner_name [dict get {slow SS typ TT fast FF} $timing_corner]
  verdict "nets over 90 ps at $corner_name" [expr {$over <= $allowance}] \
    [format "%d of %d data nets, allowance %d (of %d cells)" $over $nets $allowance $cells]
  note "slowest data net" [format "%s %.1f ps" $worst_net $worst_slew]
}

# Endpoints with less hold slack than the B0 uncertainty, counted once each
if {$measure eq "hold"} {
  set hold_margin 10.0
  set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  set short {}
  foreach end $ends { dict set short [get_full_name [$end pin]] 1 }
  set timed [sta::endpoint_count]
  if {!$timed} { give_up "no endpoint timed" }
  verdict "hold under 10 ps at FF" [expr {[dict size $short] <= $allowance}] \
    [format "%d of %d endpoints, allowance %d (of %d cells)" [dict size $short] $timed $allowance $cells]
}

puts ""
if {$failures} {
  puts "MEASURE B0 FAIL: $failures"
  exit 1
}
puts "MEASURE B0 PASS"
