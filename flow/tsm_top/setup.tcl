# ----------------------------------------------------------------------------
# setup.tcl : top outline from the partitions and its own netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../lib/floorplan.tcl]

# Targets
# place_macro snaps each partition to the track grid by up to 0.05 um, so the
# channels stay 0.12 um under their 12 um limit and the outline gets spare
# rows at the north edge.
set ::top_channel      11.88
set ::top_slack        0.54
set ::top_margin       1.08
set ::top_utilization  0.50
set ::top_halo         $::env(MACRO_ROWS_HALO_X)
set ::rf_gap           10.0

lassign [floorplan::master_size tsm_slice] slice_width slice_height
lassign [floorplan::master_size tsm_merger] merger_width merger_height
lassign [floorplan::master_size fakeregfile_128x64] rf_width rf_height

# Central column
# The merger stands in it between the egress region and the control region
# under the north pins. The egress region holds a band for the egress port
# registers, the register files, and a gap under the merger wide enough for
# the M5 and M6 straps (a narrower one leaves a channel that pdngen can't
# fill). The column widens past the merger only if the top's own cells
# would exceed the target utilization in the column and the channels.
set ::egress_band 8.64
set ::egress_gap 6.48
set ::egress_height [expr {$::egress_band + $rf_height + $::egress_gap}]
set ::control_height 12.0
set column_height [expr {max(2 * $slice_height + 2 * $::top_channel,
  $merger_height + $::egress_height + $::control_height)}]

set cells [floorplan::standard_cell_area]
set column_width $merger_width
for {set step 0} {$step < 10} {incr step} {
  set rows [expr {$column_width * $column_height - $merger_width * $merger_height
    - 2 * ($rf_width + 2 * $::top_halo) * ($rf_height + 2 * $::top_halo)
    + 2 * $::top_channel * $column_height + 2 * $slice_width * $::top_channel}]
  if {$cells / $rows <= $::top_utilization} break
  set column_width [expr {$column_width + 4.32}]
}
set ::column_width [floorplan::snap_up $column_width 0.432]

# Outline
# West and east: the slices, a channel each side of the column. South: a
# channel for the port registers under the south slices, and the middle
# channel between the rows.
set width [expr {2 * $::top_margin + 2 * $slice_width + 2 * $::top_channel + $::column_width}]
set height [expr {2 * $::top_margin + $column_height + $::top_slack}]
set width [floorplan::snap_up $width 0.432]
set height [floorplan::snap_up $height 2.16]
utl::info FLW 903 [format "own scan netlist %.0f um2, column %.3f um, rows about %.0f um2" \
  $cells $::column_width $rows]
floorplan::set_areas $width $height $::top_margin
