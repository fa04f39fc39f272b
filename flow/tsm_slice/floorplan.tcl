# ----------------------------------------------------------------------------
# floorplan.tcl : slice SRAM row, keep-outs and pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [floorplan::um [$core xMin]]
set core_y1 [floorplan::um [$core yMin]]
set core_x2 [floorplan::um [$core xMax]]
set core_y2 [floorplan::um [$core yMax]]
set die_width [floorplan::um [[$block getDieArea] xMax]]
set die_height [floorplan::um [[$block getDieArea] yMax]]

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# Two mirrored pairs flush with the north-west corner. In each pair the MY
# copy faces its pins east and the R0 copy west, across a shared gap.
# Consecutive instances by name form a bank's pair.
lassign [floorplan::master_size $::sram_master] sram_width sram_height
set srams [floorplan::instances_of $::sram_master]
set sram_y [floorplan::snap [expr {$core_y2 - $sram_height}] 0.27]
set pair_x $core_x1
foreach {outer inner} $srams {
  floorplan::place $outer $pair_x $sram_y MY
  floorplan::place $inner [expr {$pair_x + $sram_width + $::sram_gap}] $sram_y R0

  # The pin gap is kept for the SRAMs' buffers and M4 escapes
  floorplan::keepout [expr {$pair_x + $sram_width}] $sram_y \
    [expr {$pair_x + $sram_width + $::sram_gap}] $core_y2
  set pair_x [expr {$pair_x + 2 * $sram_width + $::sram_gap}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ingress on the south edge, over the middle 80%
floorplan::pin_row south M5 [floorplan::ports {ing_valid ing_flit* ing_ready}] \
  [expr {0.1 * $die_width}] [expr {0.9 * $die_width}]

# Stream to the merger on the inner (east) edge, south part
set stream [floorplan::ports {cand_credit cand_valid cand_bound_valid cand_bound* cand_pkt*} 0]
floorplan::pin_row east M4 $stream [expr {0.02 * $die_height}] [expr {0.47 * $die_height}]

# Broadcast, register bus, events, clock and test on the east edge, north part
set control [floorplan::ports {scan_out* scan_in* scan_en test_mode evt_* reg_idle reg_rdata* \
  reg_read reg_write reg_wdata* reg_addr* reg_nominal_rate* reg_gain_shift* reg_sync_period* \
  bcast_* slice_id* trace_rst_n trace_clk} 0]
floorplan::pin_row east M4 $control [expr {0.50 * $die_height}] [expr {0.98 * $die_height}]

floorplan::check_pins_placed
