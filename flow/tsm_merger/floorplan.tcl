# ----------------------------------------------------------------------------
# floorplan.tcl : merger pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die_width [floorplan::um [[$block getDieArea] xMax]]
set die_height [floorplan::um [[$block getDieArea] yMax]]
set middle [expr {$die_height / 2}]

# Streams from the slices
# West: slice 0 (south-west) and slice 1 (north-west). East: slice 3
# (south-east) and slice 2 (north-east). Each span faces its slice's stream
# pins in the top's floorplan at freeze: the merger stands from 37.3 um to
# 197.1 um above the top's core edge, the south slices' stream pins from
# 13.9 to 58.6 um and the north slices' from 125.1 to 169.8 um. The north
# spans match (0.55 to 0.83); the south spans start at the merger's foot and
# are packed, which leaves them about 20 um above their slices' pins. Spread
# over half of the edge each, the south spans were 41 um off, and the west
# channel overflowed in global routing (run r3).
foreach {stream side from to} [list \
    0 west 0.01 0.25 \
    1 west 0.55 0.83 \
    3 east 0.01 0.25 \
    2 east 0.55 0.83] {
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
