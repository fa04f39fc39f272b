# ----------------------------------------------------------------------------
# report_placed.tcl : placed timing at SS and flow checks
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] checks.tcl]

set mode    $::env(FLOW_MODE)
set outdir  $::env(FLOW_REPORT_DIR)
set sdc     $::env(FLOW_CHECK_SDC)

# The constraints are read as sign-off reads them, test inputs held
unset -nocomplain ::env(FLOW_SCAN_FREE)

# Slow corner only
set ::env(CORNERS) slow
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

checks::note "$::env(DESIGN_NAME) placed, mode $mode, corner slow, ideal clocks"
checks::note "database $::env(FLOW_ODB)"
checks::note "constraints $sdc"
checks::note ""

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

checks::result "constraints matched" [checks::read_constraints $sdc]
estimate_parasitics -placement
checks::result "endpoints constrained" [checks::unconstrained [expr {$mode eq "shift"}]]
checks::result "macros legal" [checks::macros]
checks::result "supplies connected" [checks::supplies]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set timing [file join $outdir placed_timing_$mode.rpt]
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing

# Threshold voltage mix
set counts [checks::cell_counts]
set cells [dict get $counts cells]
set slvt_limit 35.0
set slvt_share [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]
checks::result "slvt share" [expr {$slvt_share > $slvt_limit ?
  [list [format "%.1f%% of the cells are SLVT, limit %.0f%%" $slvt_share $slvt_limit]] : {}}]

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set summary [format "%-12s %s\n" level $::env(DESIGN_NAME)]
append summary [format "%-12s %s\n" mode $mode]
append summary [format "%-12s %.1f ps\n" wns [sta::time_sta_ui $wns]]
append summary [format "%-12s %.1f ps\n" tns [sta::time_sta_ui $tns]]
append summary [format "%-12s %d\n" cells $cells]
append summary [format "%-12s %.1f um2\n" cell_area [dict get $counts area]]
append summary [format "%-12s %.1f %%\n" utilization [expr {100.0 * [checks::utilization]}]]
append summary [format "%-12s %d (scan %d)\n" flops [dict get $counts flops] [dict get $counts scan]]
append summary [format "%-12s %d\n" clock_gates [dict get $counts gates]]
append summary [format "%-12s %d\n" macros [dict get $counts macros]]
foreach vt {LVT RVT SLVT} {
  append summary [format "%-12s %d (%.1f %%)\n" $vt [dict get $counts $vt] \
    [expr {$cells ? 100.0 * [dict get $counts $vt] / $cells : 0}]]
}
set file [open [file join $outdir placed_summary_$mode.rpt] w]
puts -nonewline $file $summary
close $file
puts $summary

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set file [open [file join $outdir placed_checks_$mode.rpt.new] w]
puts $file [join $checks::lines \n]
close $file
if {[llength $checks::failures]} {
  puts "FLOW CHECKS FAIL: [join $checks::failures {, }]"
  exit 1
}
file rename -force [file join $outdir placed_checks_$mode.rpt.new] [file join $outdir placed_checks_$mode.rpt]
puts "FLOW CHECKS PASS"
