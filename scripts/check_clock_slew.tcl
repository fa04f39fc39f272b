# ----------------------------------------------------------------------------
# check_clock_slew.tcl : clock pin transition at TT, on global routes or
# extracted wires
# ----------------------------------------------------------------------------

# The specification holds every clock pin to 60 ps at TT. The flow's repair
# leaves clock nets alone, so a tree that misses it would show only at
# sign-off, after hours of detailed routing (run r21). On a database without
# detailed routes (the tree's or the global route's) this check routes
# globally itself and reads the estimated wires; with FLOW_SPEF it reads the
# extracted ones. It lists each clock net with a pin over the limit and
# fails on any, on a line of the report that it cannot read, and on a
# database without a clock tree. It is the flow's own early look, not
# sign-off's clocks check, and it holds every pin of the clock nets, the
# port's net included: on the merger's signed-off final it fails on
# clkbuf_0_trace_clk/A, 68.3 ps on the port's 1-load net (run r22), where
# sign-off's clocks check passes.

source $::env(SCRIPTS_DIR)/util.tcl

proc give_up {detail} {
  puts "FAIL  input  $detail"
  puts "CLOCK SLEW FAIL: nothing measured"
  exit 1
}

foreach name {FLOW_ODB FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
foreach path [list $::env(FLOW_ODB) $::env(FLOW_SDC) {*}$spef] {
  if {![file isfile $path]} { give_up "no file '$path'" }
}
set limit 60.0
if {[info exists ::env(FLOW_CLOCK_SLEW_LIMIT)] && $::env(FLOW_CLOCK_SLEW_LIMIT) ne ""} {
  set limit $::env(FLOW_CLOCK_SLEW_LIMIT)
}

# One corner a session
set ::env(CORNERS) typ
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr tree }
}
if {!$tree} { give_up "no clock tree in $::env(FLOW_ODB)" }

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_LIB_DIR)/layer_rc.tcl
if {$spef ne ""} {
  read_spef $spef
  set source "extracted wires ([file tail $spef])"
} else {
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set source "global routes"
}

# Every pin over the limit, from the limit check itself; every line of its
# report must be read
set_max_transition $limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 1000000
set text [sta::redirect_string_end]

set pins 0
set nets [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> name slew]} {
    give_up "line not read in the slew report: $line"
  }
  set slash [string last / $name]
  if {$slash < 0} continue
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  # The database keeps the netlist's escapes before brackets
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]] }
  if {$inst eq "NULL"} { give_up "no instance for pin $name" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { give_up "no pin $name" }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue

  incr pins
  set driver "port"
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver "[[$term getInst] getName] [[[$term getInst] getMaster] getName]" }
  }
  set key [list [$net getName] $driver [llength [$net getITerms]]]
  if {![dict exists $nets $key]} { dict set nets $key [list 0 0 $name] }
  lassign [dict get $nets $key] count worst worst_pin
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  dict set nets $key [list $count $worst $worst_pin]
}

puts [format "note  %s, %d clock tree cells, TT, limit %.1f ps, %s" [$block getName] $tree $limit $source]
set rows {}
dict for {key value} $nets { lappend rows [concat $key $value] }
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row net driver fanout count worst worst_pin
  puts [format "net   %-60s %-32s %3d of %3d pins over, %6.1f ps at %s" $net $driver $count $fanout $worst $worst_pin]
}
if {$pins} {
  puts [format "CLOCK SLEW FAIL: %d clock pins over %.1f ps at TT on %d nets" $pins $limit [dict size $nets]]
  exit 1
}
puts [format "CLOCK SLEW PASS: no clock pin over %.1f ps at TT" $limit]
