# ----------------------------------------------------------------------------
# b0.mk : revision B0, a timing ECO on each level's routed A0 database
# ----------------------------------------------------------------------------

# Each level's B0 runs in build/b0/LEVEL from build/LEVEL/final.odb, which
# it reads and never writes, so the A0 rules above still rebuild A0. The top
# takes the B0 partitions' views and GDS: its configuration finds the
# partitions under VIEWS, which these rules point at build/b0.
B0_BUILD := build/b0

# Thread counts of the B0 stages, fixed as for A0
B0_THREADS_tsm_slice  := 8
B0_THREADS_tsm_merger := 4
B0_THREADS_tsm_top    := 8

# Hold is repaired to the B0 uncertainty plus a margin of 6 ps, since hold
# reads 4 to 6 ps worse in flat timing than in a partition alone, and the
# top's paths into a partition take the same margin (a trial on the top
# with the A0 views needed 3 hold buffers for it). The slew margin of 5% puts the target at 85.5 ps: new nets have
# no wires while the repair sees them, and a margin of 20% had the merger's
# repair take 928 nets (1,043 buffers and 381 resized cells, over the
# allowance of 5% of cells) where 45 pins were over 90 ps.
B0_HOLD_MARGIN_tsm_slice  := 6
B0_HOLD_MARGIN_tsm_merger := 6
B0_HOLD_MARGIN_tsm_top    := 6
B0_SLEW_MARGIN            := 5
# Hold repair may take setup down to 2 ps. A level whose setup then lies
# under 6 ps at either corner is sized back to 6 ps, which leaves room for
# the new nets' wires: in a trial on the slice, 30 slew buffers took setup
# at SS from +6.6 to -3.3 ps, and sizing to a floor of 2 ps gave +2.5 ps.
B0_SETUP_MARGIN           := 2
B0_SETUP_FLOOR            := 6
B0_MAX_BUFFER_PERCENT     := 4
B0_MAX_MOVE               := 2.0
# The repairs again on the round's global routes, before detailed routing:
# all of them at the partitions, transition alone at the top. The clock
# nets keep their A0 wires and have no global route, so that estimate gives
# them no wire load: on the top's A0 database the tree's nets read 1.1 fF
# where the extracted wires give 4.6 to 12.7 fF, a launch clock lost 63 ps,
# and hold at FF read -54.0 ps where the extracted wires give +2.8 ps (run
# r17). The stage after detailed routing repairs hold on extracted wires.
B0_GRT_REPAIR_tsm_slice   := all
B0_GRT_REPAIR_tsm_merger  := all
B0_GRT_REPAIR_tsm_top     := slew

# After routing, drivers of data pins within 5% of 90 ps take SLVT cells of
# the same layout, unless hold at the driver then falls under 4 ps
B0_SLEW_SWAP_MARGIN       := 5
B0_SLEW_HOLD              := 4

b0_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(B0_BUILD)/$(1) FLOW_VARIANT=base \
  NUM_CORES=$(if $(filter command line,$(origin NUM_CORES)),$(NUM_CORES),$(B0_THREADS_$(1))) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' VIEWS=$(CURDIR)/$(B0_BUILD) \
  FLOW_SDC=$(CURDIR)/constraints/$(1).b0.func.sdc

b0_results = $(B0_BUILD)/$(1)/results/asap7/$(1)/base

# A partition's B0 stages route inside its A0 extent (b0_extent.tcl), so
# that its B0 abstract obstructs no more than A0's
b0_keep_extent = $(if $(filter $(1),$(FLOW_PARTITIONS)),1,0)

# The top's B0 waits for the partitions' B0 views and GDS
B0_INPUTS_tsm_top := $(foreach level,$(FLOW_PARTITIONS),$(B0_BUILD)/$(level)/final.gds \
  $(B0_BUILD)/$(level)/views/$(level).lef $(B0_BUILD)/$(level)/views/$(level)_slow.lib \
  $(B0_BUILD)/$(level)/views/$(level)_fast.lib)

# Every level's round starts from its own routed A0 database, on the
# abstracts that A0 was made with. A level with partitions has its last
# database put on the B0 partitions' abstracts before the final stage
# (b0_abstracts.tcl), since a round started on them did not settle.
b0_start = build/$(1)/final.odb
b0_before_final = $(if $(B0_INPUTS_$(1)),$(B0_BUILD)/$(1)/abstracts.odb,$(B0_BUILD)/$(1)/setup.odb)

define b0_level

.PHONY: b0-$(1) b0-eco-$(1) b0-picture-$(1)
b0-$(1): $(B0_BUILD)/$(1)/final.odb

# ECO on the A0 database and its parasitics
b0-eco-$(1): $(B0_BUILD)/$(1)/eco.odb

$(B0_BUILD)/$(1)/hash/eco: flow-force | $$(call b0_start,$(1)) $$(B0_INPUTS_$(1))
	$$(call flow_stamp,$$(call b0_start,$(1)) build/$(1)/final.spef flow/lib/eco_b0.tcl flow/lib/drc_cleanup.tcl \
	  flow/lib/b0_extent.tcl constraints/$(1).func.sdc constraints/$(1).b0.func.sdc $$(B0_INPUTS_$(1)) \
	  $$(call flow_route_inputs,$(1)) $$(call flow_grt_inputs,$(1)),$$(B0_HOLD_MARGIN_$(1)) $$(B0_SLEW_MARGIN) \
	  $$(B0_SETUP_MARGIN) $$(B0_SETUP_FLOOR) $$(B0_MAX_BUFFER_PERCENT) $$(B0_MAX_MOVE) $$(B0_GRT_REPAIR_$(1)) \
	  $$(call b0_keep_extent,$(1)))

$(B0_BUILD)/$(1)/eco.odb: $(B0_BUILD)/$(1)/hash/eco
	mkdir -p $$(call b0_results,$(1))
	$$(call b0_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_b0.tcl RUN_LOG_NAME_STEM=eco_b0 \
	  FLOW_ODB=$(CURDIR)/$$(call b0_start,$(1)) FLOW_SPEF=$(CURDIR)/build/$(1)/final.spef \
	  FLOW_ECO_ODB=$(CURDIR)/$$@ FLOW_B0_HOLD_MARGIN=$$(B0_HOLD_MARGIN_$(1)) \
	  FLOW_B0_SLEW_MARGIN=$$(B0_SLEW_MARGIN) FLOW_B0_SETUP_MARGIN=$$(B0_SETUP_MARGIN) FLOW_B0_SETUP_FLOOR=$$(B0_SETUP_FLOOR) \
	  FLOW_B0_MAX_BUFFER_PERCENT=$$(B0_MAX_BUFFER_PERCENT) FLOW_B0_MAX_MOVE=$$(B0_MAX_MOVE) \
	  FLOW_B0_GRT_REPAIR=$$(B0_GRT_REPAIR_$(1)) FLOW_B0_KEEP_EXTENT=$$(call b0_keep_extent,$(1))

# On the routed database and its parasitics, extracted in a process of their
# own (extract.tcl): drivers of the data pins still near the limit take SLVT
# cells of the same layout, a net still over it is split, and hold under the
# margin gets buffers, with only the changed nets routed again
$(B0_BUILD)/$(1)/hash/slew: flow-force | $(B0_BUILD)/$(1)/eco.odb
	$$(call flow_stamp,$(B0_BUILD)/$(1)/eco.odb build/$(1)/final.odb flow/lib/eco_b0_slew.tcl flow/lib/eco_b0_common.tcl flow/lib/extract.tcl \
	  flow/lib/b0_extent.tcl constraints/$(1).func.sdc constraints/$(1).b0.func.sdc $$(B0_INPUTS_$(1)), \
	  $$(B0_SLEW_SWAP_MARGIN) $$(B0_SLEW_HOLD) $$(B0_HOLD_MARGIN_$(1)) $$(B0_SETUP_MARGIN) $$(B0_SETUP_FLOOR) \
	  $$(call b0_keep_extent,$(1)))

$(B0_BUILD)/$(1)/slew.odb: $(B0_BUILD)/$(1)/hash/slew
	$$(call b0_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=slew_extract \
	  FLOW_ODB=$(CURDIR)/$(B0_BUILD)/$(1)/eco.odb FLOW_SPEF=$(CURDIR)/$(B0_BUILD)/$(1)/eco.spef
	$$(call b0_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_b0_slew.tcl RUN_LOG_NAME_STEM=eco_b0_slew \
	  FLOW_ODB=$(CURDIR)/$(B0_BUILD)/$(1)/eco.odb FLOW_SPEF=$(CURDIR)/$(B0_BUILD)/$(1)/eco.spef \
	  FLOW_ECO_ODB=$(CURDIR)/$$@ FLOW_B0_SLEW_SWAP_MARGIN=$$(B0_SLEW_SWAP_MARGIN) FLOW_B0_SLEW_HOLD=$$(B0_SLEW_HOLD) \
	  FLOW_B0_HOLD_MARGIN=$$(B0_HOLD_MARGIN_$(1)) FLOW_B0_SETUP_MARGIN=$$(B0_SETUP_MARGIN) \
	  FLOW_B0_SETUP_FLOOR=$$(B0_SETUP_FLOOR) FLOW_A0_ODB=$(CURDIR)/build/$(1)/final.odb \
	  FLOW_B0_KEEP_EXTENT=$$(call b0_keep_extent,$(1))

# Setup on the post-route database's extracted wires: cells of the worst
# path to their SLVT twins, with no routing (eco_b0_setup.tcl)
$(B0_BUILD)/$(1)/hash/setup: flow-force | $(B0_BUILD)/$(1)/slew.odb
	$$(call flow_stamp,$(B0_BUILD)/$(1)/slew.odb flow/lib/eco_b0_setup.tcl flow/lib/eco_b0_common.tcl flow/lib/extract.tcl \
	  constraints/$(1).func.sdc constraints/$(1).b0.func.sdc $$(B0_INPUTS_$(1)),$$(B0_SLEW_HOLD) $$(B0_SETUP_FLOOR))

$(B0_BUILD)/$(1)/setup.odb: $(B0_BUILD)/$(1)/hash/setup
	$$(call b0_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=setup_extract \
	  FLOW_ODB=$(CURDIR)/$(B0_BUILD)/$(1)/slew.odb FLOW_SPEF=$(CURDIR)/$(B0_BUILD)/$(1)/slew.spef
	$$(call b0_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_b0_setup.tcl RUN_LOG_NAME_STEM=eco_b0_setup \
	  FLOW_ODB=$(CURDIR)/$(B0_BUILD)/$(1)/slew.odb FLOW_SPEF=$(CURDIR)/$(B0_BUILD)/$(1)/slew.spef \
	  FLOW_ECO_ODB=$(CURDIR)/$$@ FLOW_B0_SLEW_HOLD=$$(B0_SLEW_HOLD) FLOW_B0_SETUP_FLOOR=$$(B0_SETUP_FLOOR)

ifneq ($$(B0_INPUTS_$(1)),)
# The setup stage's database on the B0 partitions' abstracts, read again
# from DEF; the script fails where a B0 abstract obstructs more than A0's
# or its pins differ
$(B0_BUILD)/$(1)/hash/abstracts: flow-force | $(B0_BUILD)/$(1)/setup.odb $$(B0_INPUTS_$(1))
	$$(call flow_stamp,$(B0_BUILD)/$(1)/setup.odb flow/lib/b0_abstracts.tcl $$(B0_INPUTS_$(1)),)

$(B0_BUILD)/$(1)/abstracts.odb: $(B0_BUILD)/$(1)/hash/abstracts
	$$(call b0_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/b0_abstracts.tcl RUN_LOG_NAME_STEM=b0_abstracts_def \
	  FLOW_B0_PHASE=def FLOW_ODB=$(CURDIR)/$(B0_BUILD)/$(1)/setup.odb FLOW_DEF=$(CURDIR)/$(B0_BUILD)/$(1)/abstracts.def
	$$(call b0_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/b0_abstracts.tcl RUN_LOG_NAME_STEM=b0_abstracts_db \
	  FLOW_B0_PHASE=db FLOW_ODB=$(CURDIR)/$(B0_BUILD)/$(1)/setup.odb FLOW_DEF=$(CURDIR)/$(B0_BUILD)/$(1)/abstracts.def \
	  FLOW_OUT_ODB=$(CURDIR)/$$@
endif

# Final database, netlist, parasitics and GDS, as for A0
$(B0_BUILD)/$(1)/hash/final: flow-force | $$(call b0_before_final,$(1))
	$$(call flow_stamp,$$(call b0_before_final,$(1)) $$(call flow_final_inputs,$(1)) $$(B0_INPUTS_$(1)))

$(B0_BUILD)/$(1)/final.odb: $(B0_BUILD)/$(1)/hash/final
	cp $$(call b0_before_final,$(1)) $$(call b0_results,$(1))/5_route.odb
	$$(call b0_orfs,$(1)) do-finish
	$$(call b0_orfs,$(1)) do-gds
	cp $$(call b0_results,$(1))/6_final.gds $(B0_BUILD)/$(1)/final.gds
	cp $$(call b0_results,$(1))/6_final.v $(B0_BUILD)/$(1)/final.v
	cp $$(call b0_results,$(1))/6_final.spef $(B0_BUILD)/$(1)/final.spef
	cp $$(call b0_results,$(1))/6_final.odb $$@

$(B0_BUILD)/$(1)/final.gds $(B0_BUILD)/$(1)/final.v $(B0_BUILD)/$(1)/final.spef: $(B0_BUILD)/$(1)/final.odb ;

b0-picture-$(1): $(B0_BUILD)/$(1)/final.png

$(B0_BUILD)/$(1)/final.png: $(B0_BUILD)/$(1)/final.odb flow/lib/save_image.tcl
	QT_QPA_PLATFORM=offscreen $$(call b0_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/save_image.tcl \
	  RUN_LOG_NAME_STEM=final_image FLOW_ODB=$(CURDIR)/$$< FLOW_IMAGE=$(CURDIR)/$$@

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call b0_level,$(level))))

# Partition views of B0, one corner a session as for A0
define b0_views

.PHONY: b0-views-$(1)
b0-views-$(1): $(B0_BUILD)/$(1)/views/$(1).lef

$(B0_BUILD)/$(1)/hash/views: flow-force | $(B0_BUILD)/$(1)/final.odb
	$$(call flow_stamp,$(B0_BUILD)/$(1)/final.odb constraints/$(1).func.sdc constraints/$(1).b0.func.sdc \
	  flow/lib/abstract.tcl)

$(B0_BUILD)/$(1)/views/$(1).lef $(foreach corner,slow fast typ,$(B0_BUILD)/$(1)/views/$(1)_$(corner).lib) &: \
  $(B0_BUILD)/$(1)/hash/views
	mkdir -p $(B0_BUILD)/$(1)/views
	$$(foreach corner,slow fast typ,$$(call b0_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl \
	  RUN_LOG_NAME_STEM=views_$$(corner) FLOW_ODB=$(CURDIR)/$(B0_BUILD)/$(1)/final.odb \
	  FLOW_VIEW_SOURCE=final FLOW_SPEF=$(CURDIR)/$(B0_BUILD)/$(1)/final.spef \
	  FLOW_VIEW_CORNER=$$(corner) FLOW_VIEWS=$(CURDIR)/$(B0_BUILD)/$(1)/views &&) true

endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call b0_views,$(level))))

.PHONY: b0-all
b0-all: $(addprefix b0-,$(FLOW_LEVELS))

# ----------------------------------------------------------------------------
# Own checks of B0
# ----------------------------------------------------------------------------

define b0_checks

.PHONY: check-b0-$(1) check-targets-b0-$(1) scan-flush-b0-$(1)

# Moves, macros, flip-flops and the changed-cell share against A0
check-b0-$(1): build/$(1)/final.odb $(B0_BUILD)/$(1)/final.odb
	openroad -no_init -no_splash -python -exit scripts/check_b0.py build/$(1)/final.odb $(B0_BUILD)/$(1)/final.odb

# Cell mix, hold buffers, utilization and channels, as for A0
check-targets-b0-$(1): $(B0_BUILD)/$(1)/final.odb
	$$(call b0_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl \
	  RUN_LOG_NAME_STEM=check_targets FLOW_ODB=$(CURDIR)/$$< FLOW_LEVEL=$(1)

# Flush of every chain through the B0 netlists; the chains are A0's
scan-flush-b0-$(1): $(B0_BUILD)/$(1)/final.odb $(if $(filter tsm_top,$(1)),$(foreach level,$(FLOW_PARTITIONS),$(B0_BUILD)/$(level)/final.odb))
	scripts/scan_flush.sh -o build/scanflush/b0/$(1) -l build/$(1)/logs/asap7/$(1)/base/3_5_place_dp.log $(1) \
	  $(B0_BUILD)/$(1)/final.v $(if $(filter tsm_top,$(1)),$(foreach level,$(FLOW_PARTITIONS),$(B0_BUILD)/$(level)/final.v))

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call b0_checks,$(level))))

# Whole chip from the B0 netlists and parasitics, with the B0 constraints
.PHONY: flat-timing-b0
flat-timing-b0: $(foreach level,$(FLOW_LEVELS),$(B0_BUILD)/$(level)/final.odb)
	scripts/flat_timing.sh --b0

# Data nets over the B0 limit in each mode at each corner, the clock network
# aside, on the B0 database: none allowed. Sign-off's transition check holds
# the frozen clock tree to the data-path limit too, so this check stands in
# for it (signoff/pending).
B0_SLEW_MODES   := func shift
B0_SLEW_CORNERS := slow typ fast

define b0_slew

.PHONY: check-slew-b0-$(1)
check-slew-b0-$(1): $(foreach mode,$(B0_SLEW_MODES),$(foreach corner,$(B0_SLEW_CORNERS),check-slew-b0-$(mode)-$(corner)-$(1)))

$(foreach mode,$(B0_SLEW_MODES),$(foreach corner,$(B0_SLEW_CORNERS),check-slew-b0-$(mode)-$(corner)-$(1))): \
  check-slew-b0-%-$(1): $(B0_BUILD)/$(1)/final.odb
	$$(call b0_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/measure_b0.tcl \
	  RUN_LOG_NAME_STEM=check_slew_b0_$$* FLOW_LEVEL=$(1) FLOW_CORNER=$$(lastword $$(subst -, ,$$*)) \
	  FLOW_MEASURE=slew FLOW_ODB=$(CURDIR)/$$< FLOW_SPEF=$(CURDIR)/$(B0_BUILD)/$(1)/final.spef FLOW_B0_ALLOWANCE=0 \
	  FLOW_SDC=$(CURDIR)/constraints/$(1).b0.$$(firstword $$(subst -, ,$$*)).sdc

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call b0_slew,$(level))))
