# ----------------------------------------------------------------------------
# flat_timing.tcl : whole-chip timing of one mode and corner
# ----------------------------------------------------------------------------

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set sdc         $::env(FLAT_SDC)
set outdir      $::env(FLAT_REPORTS)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT)}]
set failures    {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

switch $corner {
  slow    { set side max; set check setup }
  fast    { set side min; set check hold }
  default { error "corner '$corner' is neither slow nor fast" }
}

# Every input is present before anything is read
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $sdc]
foreach {path spef} $::env(FLAT_SPEF) { lappend inputs $spef }
foreach file [lsort -unique $inputs] {
  if {![file readable $file]} { fail "missing input $file" }
}
if {[llength $failures]} {
  puts "flat timing FAIL  $mode $corner"
  exit 1
}
file mkdir $outdir

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

suppress_msg 1212

foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design tsm_top

# ----------------------------------------------------------------------------
# Link check
# ----------------------------------------------------------------------------

# A cell or module that was not found becomes a leaf cell with pins in the
# netlist's own library. Taps and fillers become leaf cells without pins.
set physical_only {}
set libraries [sta::library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  if {[sta::find_liberty [$library name]] ne "NULL"} continue
  foreach cell [$library find_cells_matching * 0 0] {
    if {![$cell is_leaf]} continue
    set ports [$cell port_iterator]
    if {[$ports has_next]} {
      fail "[$cell name] is neither a Liberty cell nor a module that was read"
    } else {
      lappend physical_only [$cell name]
    }
    $ports finish
  }
}
$libraries finish
puts [format "%-22s %d" "leaf instances" [sta::network_leaf_instance_count]]
if {[llength $physical_only]} {
  puts "NOTE  cells without pins or timing: [lsort $physical_only]"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The SPEFs are read once, ahead of the SDC, so that its port budgets count
# from the extracted clock arrivals. A second read under -path adds to the
# first instead of replacing it, and a second read of the top's file alone
# cuts the crossing nets, so nothing is read twice. The SDCs set their port
# loads before they first ask for an arrival.
foreach {path spef} $::env(FLAT_SPEF) {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Mission mode holds scan_en low only when the flow's own switch is absent
unset -nocomplain ::env(FLOW_SCAN_FREE)

# The placed databases have no clock tree, so a development run on them keeps
# clocks ideal. The port budgets then count from the clock edge.
set ideal_clocks [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
if {$ideal_clocks && !$development} {
  fail "ideal clocks are for development runs only"
}
set ::clock_tree_built [expr {!$ideal_clocks}]
set_operating_conditions -analysis_type on_chip_variation

# The port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where each partition is a timing view
# whose inner clock latency lies in its arcs and is no register of the mean.
# The flat netlist holds the partitions' registers too, many times more than
# the top's, and a mean over all of them moved the reference by their inner
# latency: on run r8's finals the input budgets into the slices' ingress
# registers then failed by up to 38.5 ps where the top's own run met them.
# While the SDC is read, the register list that its arrival helper takes
# leaves out every register inside a partition instance (FLAT_PARTITIONS).
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : {}}]
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq ""} { fail "partition instance $partition is not in the netlist" }
}
if {![llength $partitions]} { fail "no partition instances named (FLAT_PARTITIONS)" }
set ::flat_register_counts {}
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set found [::sta::flat_all_registers {*}$args]
  set kept {}
  foreach object $found {
    set name [sta::get_full_name $object]
    set inner 0
    foreach partition $::partitions {
      if {[string match "$partition/*" $name]} { set inner 1; break }
    }
    if {!$inner} { lappend kept $object }
  }
  lappend ::flat_register_counts [llength $kept] [llength $found]
  return $kept
}
set sdc_failed [catch { source $sdc } message options]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
if {$sdc_failed} { return -options $options $message }
if {!$ideal_clocks} {
  if {![llength $::flat_register_counts]} {
    fail "the SDC asked for no register arrival: no port reference was taken"
  }
  foreach {kept found} $::flat_register_counts {
    if {$kept == 0 || $kept == $found} {
      fail "port reference: $kept of $found registers outside the partitions"
    }
  }
  lassign $::flat_register_counts kept found
  puts [format "%-22s %d of %d registers (the top's own)" "port reference" $kept $found]
}
if {!$ideal_clocks} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
}

# ----------------------------------------------------------------------------
# Annotation check
# ----------------------------------------------------------------------------

set annotation [file join $outdir unannotated.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set unannotated_count 0
set floating_count    0
set partial_count     0
if {![llength $::env(FLAT_SPEF)]} {
  if {$development} {
    puts "NOTE  no parasitics read: development run, not a sign-off figure"
  } else {
    fail "no parasitics read"
  }
} else {
  # A driver without loads (an unused input port or flop output) has no
  # wire to annotate, so it is listed but passes
  set file [open $annotation]
  set floating {}
  set section ""
  foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> section]} continue
    if {$name eq ""} continue
    if {$section ne ""} {
      incr partial_count
      continue
    }
    set port [get_ports -quiet $name]
    set pin [expr {$port ne "" ? [sta::get_port_pin $port] : [get_pins $name]}]
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    if {[$edges has_next]} {
      incr unannotated_count
    } else {
      lappend floating $name
    }
    $edges finish
  }
  close $file
  set floating_count [llength $floating]
  if {$floating_count} {
    puts "NOTE  $floating_count drivers without loads have no parasitics: [lrange $floating 0 19]"
  }
  if {$partial_count} {
    fail "$partial_count nets are partly without parasitics ($annotation)"
  }
  if {$unannotated_count} {
    fail "$unannotated_count signal nets have no parasitics ($annotation)"
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set timing [file join $outdir timing.rpt]
report_checks -path_delay $side -group_path_count 100 -endpoint_path_count 1 \
  -sort_by_slack -format end > $timing
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing

set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set violations [sta::endpoint_violation_count $side]

puts ""
puts "Worst $check endpoints, $mode mode, $corner corner"
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 1

puts "Worst $check path"
report_checks -path_delay $side -fields {slew fanout} -digits 1

if {$wns < 0} {
  fail [format "%s slack %.1f ps, total %.1f ps" $check $wns $tns]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  set verdict FAIL
} elseif {$development} {
  set verdict DEVELOPMENT
} else {
  set verdict PASS
}

set summary ""
append summary [format "%-14s %s\n" mode $mode]
append summary [format "%-14s %s\n" corner $corner]
append summary [format "%-14s %s\n" check $check]
append summary [format "%-14s %.1f ps\n" wns $wns]
append summary [format "%-14s %.1f ps\n" tns $tns]
append summary [format "%-14s %d\n" violations $violations]
append summary [format "%-14s %s\n" clocks [expr {$ideal_clocks ? "ideal" : "propagated"}]]
append summary [format "%-14s %d files\n" parasitics [expr {[llength $::env(FLAT_SPEF)] / 2}]]
append summary [format "%-14s %d\n" unannotated $unannotated_count]
append summary [format "%-14s %d\n" partial $partial_count]
append summary [format "%-14s %s\n" verdict $verdict]
set file [open [file join $outdir summary.rpt] w]
puts -nonewline $file $summary
close $file
puts ""
puts -nonewline $summary

if {$development} {
  puts "NOTE  development run on estimated or missing parasitics, not a sign-off figure"
}
puts "flat timing $verdict  $mode $corner"
exit [expr {$verdict eq "FAIL"}]
