# ----------------------------------------------------------------------------
# eco_b0_setup.tcl : setup on the post-route stage's extracted wires
# ----------------------------------------------------------------------------

# The post-route stage (eco_b0_slew.tcl) recovers setup before its splits
# and hold buffers are routed, and reads its last figures on global-route
# parasitics. In the release run the slice's stage read +12.0 ps of setup
# there, routed one split and 292 changed nets, and sign-off then found
# -2.5 ps at SS (u_queues.u_write_buffer.g_entry[0].slot[4] to
# u_select.order_q[24]). Here, on the parasitics that extract.tcl took from
# that stage's database, the combinational cells of the worst setup path
# take their SLVT twins until setup at both corners reaches
# FLOW_B0_SETUP_FLOOR. A twin has the same size and pin shapes, so no wire
# changes and the database needs no routing. A swap stays unless hold at
# the cell's output falls under FLOW_B0_SLEW_HOLD and under its value
# before. The procedures that it shares with the post-route stage are in
# eco_b0_common.tcl.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)

set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_en test_mode}]
source $::env(FLOW_LIB_DIR)/layer_rc.tcl
if {![info exists ::env(FLOW_SPEF)] || ![file isfile $::env(FLOW_SPEF)]} {
  utl::error FLW 970 "eco b0 setup: no SPEF of the post-route database given (FLOW_SPEF)"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
set hold_floor $::env(FLOW_B0_SLEW_HOLD)
set floor $::env(FLOW_B0_SETUP_FLOOR)

source [file join $::env(FLOW_LIB_DIR) eco_b0_common.tcl]

# The figures come from a path search. worst_slack, read after swapMaster
# in the first trial of this stage on the slice, gave -476.39 ps at SS and
# -268.34 ps at FF, where the path search gave +11.87 ps and a new session
# on the written database gave +11.87 ps and +290.23 ps (run r19).
proc eco_b0_slack {corner delay} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    utl::error FLW 959 "eco b0 setup: no $delay path at corner $corner"
  }
  return [get_property $path slack]
}

proc eco_b0_figures {label} {
  puts "$label:"
  foreach corner $::env(CORNERS) {
    puts [format "  %-5s setup %8.2f ps  hold %8.2f ps" $corner \
      [eco_b0_slack $corner max] [eco_b0_slack $corner min]]
  }
}
eco_b0_figures "Post-route database on its extracted wires"

set sped [eco_b0_setup_swaps $floor $hold_floor]
set slack [lindex [eco_b0_worst_setup] 0]
utl::info FLW 971 "eco b0 setup: [llength $sped] cells to SLVT, worst setup [format %.2f $slack] ps (floor $floor ps): $sped"
eco_b0_figures "After the swaps"
if {$slack < 0} {
  utl::warn FLW 972 "eco b0 setup: setup still negative after the swaps"
}
orfs_write_db $::env(FLOW_ECO_ODB)
