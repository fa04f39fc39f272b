# ----------------------------------------------------------------------------
# floorplan.tcl : merger pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die_width [floorplan::um [[$block getDieArea] xMax]]
set die_height [floorplan::um [[$block getDieArea] yMax]]
set middle [expr {$die_height / 2}]

# Streams from the slices
# West: slice 0 (south-west) and slice 1 (north-west). East: slice 3
# (south-east) and slice 2 (north-east).
foreach {stream side from to} [list \
    0 west 0.02 0.48 \
    1 west 0.52 0.98 \
    3 east 0.02 0.48 \
    2 east 0.52 0.98] {
  set pins [floorplan::ports [list cand${stream}_credit cand${stream}_valid cand${stream}_bound_valid \
    cand${stream}_bound* cand${stream}_pkt*] 0]
  floorplan::pin_row $side M4 $pins [expr {$from * $die_height}] [expr {$to * $die_height}]
}

# Release stream to the egress buffer, on the south edge
floorplan::pin_row south M5 [floorplan::ports {rel_credit rel_valid rel_pkt*} 0] \
  [expr {0.04 * $die_width}] [expr {0.96 * $die_width}]

# Broadcast, register bus, events, clock and test on the north edge
set control [floorplan::ports {scan_out* scan_in* scan_en test_mode evt_late reg_idle reg_rdata* \
  reg_read reg_write reg_wdata* reg_addr* bcast_* trace_rst_n trace_clk} 0]
floorplan::pin_row north M5 $control [expr {0.04 * $die_width}] [expr {0.96 * $die_width}]

floorplan::check_pins_placed
