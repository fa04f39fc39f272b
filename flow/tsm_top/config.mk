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
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(REGFILE_LIB) \
                          $(VIEWS)/tsm_slice/views/tsm_slice_typ.lib \
                          $(VIEWS)/tsm_merger/views/tsm_merger_typ.lib
export GDS_ALLOW_EMPTY  = fake.*
export ADDITIONAL_GDS   = $(VIEWS)/tsm_slice/final.gds $(VIEWS)/tsm_merger/final.gds

# Supply vias whose cuts stick out of their metal are taken out after the
# grid is made (post_pdn.tcl)
export POST_PDN_TCL            = $(DESIGN_DIR)/post_pdn.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals on M1 to M7, the supply grid on M7 to M9
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export IO_PLACER_H             = M4
export IO_PLACER_V             = M7
export FASTROUTE_TCL           = $(DESIGN_DIR)/fastroute.tcl

# Global routing must end without overflow: on the outline at freeze, with
# the merger's stream pins facing the slices', it did (run r4), where the
# trial outline had kept 58 overflows in the west channel (run r3)
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# The flow's repair on global routes runs at the top too (run r3 had
# skipped it, as its incremental routes on the congested trial outline had
# not ended in an hour). Those incremental routes may keep a local overflow
# from the repair's new cells for detailed routing to settle
# (global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL    = $(DESIGN_DIR)/global_route.tcl

# ASAP7 has no antenna rules, and the antenna repair after global routing
# left the congested top without global routes (EST-0005)
export SKIP_ANTENNA_REPAIR     = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.60
export POST_DETAIL_PLACE_TCL   = $(DESIGN_DIR)/post_place.tcl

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

# The partitions' clock pins are fed by buffers beside them, balanced by
# each partition's own latency, rather than from the builder's macro tree
# (partition_clocks.tcl)
export PRE_CTS_TCL             = $(DESIGN_DIR)/pre_clock.tcl
export POST_CTS_TCL            = $(DESIGN_DIR)/clock.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains of each clock, stitched by location after placement (scan_stitch.tcl)
export FLOW_SCAN_CHAINS        = trace_clk {0 1 2 3 4 5 6} pclk {7}
