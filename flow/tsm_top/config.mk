# ----------------------------------------------------------------------------
# config.mk : top level flow settings
# ----------------------------------------------------------------------------

export DESIGN_NAME = tsm_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

VIEWS := $(PROJECT_ROOT)/build

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

# The partitions are hard macros, read from their placed views. Synthesis
# keeps them as black boxes, so it does not wait for those views.
export SYNTH_BLACKBOXES = tsm_slice tsm_merger
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/blackbox_parameters.tcl
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                          $(VIEWS)/tsm_slice/views/tsm_slice.lef \
                          $(VIEWS)/tsm_merger/views/tsm_merger.lef
# The slice RTL is parsed although the slice stays a black box, so its SRAM
# must be a known cell in synthesis too
REGFILE_LIB             = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS  = $(REGFILE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(REGFILE_LIB) \
                          $(VIEWS)/tsm_slice/views/tsm_slice_slow.lib \
                          $(VIEWS)/tsm_merger/views/tsm_merger_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(REGFILE_LIB) \
                          $(VIEWS)/tsm_slice/views/tsm_slice_fast.lib \
                          $(VIEWS)/tsm_merger/views/tsm_merger_fast.lib
export GDS_ALLOW_EMPTY  = fake.*
export ADDITIONAL_GDS   = $(VIEWS)/tsm_slice/final.gds $(VIEWS)/tsm_merger/final.gds

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals on M1 to M7, the supply grid on M7 to M9
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export IO_PLACER_H             = M4
export IO_PLACER_V             = M7
export FASTROUTE_TCL           = $(DESIGN_DIR)/fastroute.tcl

# The west channel beside the north-west slice keeps about 60 overflows in
# global routing, because the merger's stream pins spread beyond the span of
# the slices' stream pins (run r3). Routing goes on, so that the pass reaches
# a GDS and detailed routing shows what is left.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The flow's repair after global routing ends in an incremental route that
# had not finished after an hour, so the top's global route stage repairs
# nothing; its timing is repaired after the clock tree. The incremental
# routes that remain keep the overflow too (global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(DESIGN_DIR)/global_route.tcl

# ASAP7 has no antenna rules, and the antenna repair after global routing
# left the congested top without global routes (EST-0005)
export SKIP_ANTENNA_REPAIR     = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.60

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO round routes every signal net again, as in the slice (stale wires
# stopped its detailed routing there), and repairs hold too
export FLOW_ECO_REROUTE_ALL    = 1
export FLOW_ECO_HOLD           = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaf clusters no wider than a channel: with the tree builder's own choice
# (10 sinks, 50 um), a leaf reached across the merger from the east channel
# to a register in the west channel, 62 um away, with 459 ps of slew (run r3)
export CTS_CLUSTER_SIZE        = 10
export CTS_CLUSTER_DIAMETER    = 20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains of each clock, stitched by location after placement (scan_stitch.tcl)
export FLOW_SCAN_CHAINS        = trace_clk {0 1 2 3 4 5 6} pclk {7}
