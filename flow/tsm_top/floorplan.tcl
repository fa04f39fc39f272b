# ----------------------------------------------------------------------------
# floorplan.tcl : top partitions, register files, keep-outs and pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [floorplan::um [$core xMin]]
set core_y1 [floorplan::um [$core yMin]]
set core_x2 [floorplan::um [$core xMax]]
set core_y2 [floorplan::um [$core yMax]]
set die_width [floorplan::um [[$block getDieArea] xMax]]
set die_height [floorplan::um [[$block getDieArea] yMax]]

lassign [floorplan::master_size tsm_slice] slice_width slice_height
lassign [floorplan::master_size tsm_merger] merger_width merger_height
lassign [floorplan::master_size fakeregfile_128x64] rf_width rf_height

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Slices 0 and 1 in the west column, 2 and 3 mirrored in the east, so that
# every stream edge faces the merger. One LEF serves all four.
set slices [floorplan::instances_of tsm_slice]
if {[llength $slices] != 4} { error "floorplan: [llength $slices] slices, not 4" }
set west_x $core_x1
set east_x [expr {$core_x2 - $slice_width}]
set south_y [expr {$core_y1 + $::top_channel}]
set north_y [expr {$south_y + $slice_height + $::top_channel}]
foreach inst $slices {
  switch -glob [$inst getName] {
    *slice0 { floorplan::place $inst $west_x $south_y R0 }
    *slice1 { floorplan::place $inst $west_x $north_y R0 }
    *slice2 { floorplan::place $inst $east_x $north_y MY }
    *slice3 { floorplan::place $inst $east_x $south_y MY }
    default { error "floorplan: unexpected slice [$inst getName]" }
  }
}

# Merger centred in the column, clear of the egress region
set column_x1 [expr {$west_x + $slice_width + $::top_channel}]
set column_x2 [expr {$east_x - $::top_channel}]
set column_middle [expr {($column_x1 + $column_x2) / 2}]
set merger [floorplan::instances_of tsm_merger]
set merger_x [floorplan::snap [expr {$column_middle - $merger_width / 2}] 0.054]
set merger_y [expr {max($core_y1 + $::egress_height,
  ($north_y - $::top_channel / 2) - $merger_height / 2)}]
set merger_y [floorplan::snap [expr {min($merger_y, $core_y2 - $::control_height - $merger_height)}] 0.27]
floorplan::place $merger $merger_x $merger_y R0

# ----------------------------------------------------------------------------
# Egress register files
# ----------------------------------------------------------------------------

# A mirrored pair over the egress port band, pins facing a shared gap that
# takes the release stream from above and the read data down to the pins
set rfs [floorplan::instances_of fakeregfile_128x64]
set rf_y [floorplan::snap [expr {$core_y1 + $::egress_band}] 0.27]
set rf_x [floorplan::snap [expr {$column_middle - $rf_width - $::rf_gap / 2}] 0.054]
floorplan::place [lindex $rfs 0] $rf_x $rf_y MY
floorplan::place [lindex $rfs 1] [expr {$rf_x + $rf_width + $::rf_gap}] $rf_y R0
floorplan::keepout [expr {$rf_x + $rf_width}] $rf_y [expr {$rf_x + $rf_width + $::rf_gap}] \
  [expr {$rf_y + $rf_height}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# South edge in the fabric router's port order. Ingress 1 and 2 climb over
# the south slices on M7, which the partitions leave free, so the edge uses
# M7 throughout.
set west_half [expr {$west_x + $slice_width / 2}]
set east_half [expr {$east_x + $slice_width / 2}]
floorplan::pin_row south M7 [floorplan::ports {ing0_valid ing0_flit* ing0_ready}] \
  [expr {$west_x + 2.0}] [expr {$west_half - 1.0}]
floorplan::pin_row south M7 [floorplan::ports {ing1_valid ing1_flit* ing1_ready}] \
  [expr {$west_half + 1.0}] [expr {$west_x + $slice_width}]
floorplan::pin_row south M7 [floorplan::ports {egr_valid egr_pkt* egr_ready}] \
  $column_x1 $column_x2
floorplan::pin_row south M7 [floorplan::ports {ing2_valid ing2_flit* ing2_ready}] \
  $east_x [expr {$east_half - 1.0}]
floorplan::pin_row south M7 [floorplan::ports {ing3_valid ing3_flit* ing3_ready}] \
  [expr {$east_half + 1.0}] [expr {$core_x2 - 2.0}]

# North edge over the control region, on M5 to reach the cells below
set control [floorplan::ports {apb_addr* apb_sel apb_enable apb_write apb_wdata* apb_strb* apb_prot*
  apb_rdata* apb_ready apb_slverr sync_pulse sync_epoch* irq trace_clk trace_rst_n pclk presetn
  scan_en test_mode scan_in* scan_out*}]
floorplan::pin_row north M5 $control [expr {$column_x1 - $::top_channel}] \
  [expr {$column_x2 + $::top_channel}]

floorplan::check_pins_placed
