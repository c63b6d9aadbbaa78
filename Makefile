# ============================================================================
# Makefile : synthesis and layout of the row filter levels
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
BUILD       := build
LEVELS      := filter_lane rebin
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
PICTURE_EXE ?= openroad

export FLOW_HOME

# make builds every level whose RTL has been written.
READY_LEVELS := $(foreach level,$(LEVELS),$(if $(wildcard rtl/$(level).sv),$(level)))

.PHONY: all clean $(LEVELS)
all: $(READY_LEVELS)

# Cells that the layout may not pick: the platform's weak sizes (*xp*,
# *x1p*, the HB*xp67 delay cells among them), flops without a scan twin,
# latches and clock gates, which come only through the clock_gate wrapper.
# Every placement, tree, route and repair stage applies the list (the
# repair after placement through flow/common/repair_settings.tcl, since
# the flow loads that stage without it), and scripts/check_cells.py checks
# the final netlists against it. Allowed in the later repairs, the delay
# cells went onto the rebin's input ports for hold and cost them up to
# 100 ps at the slow corner (run 45).
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG*

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and settings, and is written
# only when they change, so a stage is redone when its inputs' content
# changes and not when their dates do.
.PHONY: FORCE
FORCE:

# $(call stamp,STAMP,FILES,WORDS)
define stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

WRAPPERS          = rtl/sram_256x64.sv rtl/sram_256x128.sv rtl/clock_gate.sv rtl/sync_cell.sv
filter_lane_RTL   = $(WRAPPERS) $(sort $(wildcard rtl/lane_*.sv)) rtl/filter_lane.sv
rebin_RTL         = $(WRAPPERS) $(sort $(wildcard rtl/rebin_*.sv)) rtl/rebin.sv

# Thread count of each partition's layout. A layout repeats exactly only at
# the count it was made with, so the count is part of the level's settings.
$(BUILD)/filter_lane/%: THREADS = 6
$(BUILD)/rebin/%:       THREADS = 4

# Starting utilization of each partition (the specification's floorplan)
filter_lane_UTILIZATION = 0.62
rebin_UTILIZATION       = 0.60

# Instance of each partition in the top whose frame gives the feed points
filter_lane_INSTANCE    = u_lane0
rebin_INSTANCE          = u_rebin

# The rebin is as tall as two lanes and the channel between them.
rebin_OUTLINE_INPUTS    = $(if $(wildcard rtl/filter_lane.sv),$(BUILD)/filter_lane/outline.mk)
rebin_OUTLINE_OPTIONS   = $(if $(rebin_OUTLINE_INPUTS),--lane-outline $(rebin_OUTLINE_INPUTS))

COMMON = flow/common

# $(call stage_report,LEVEL,STAGE,SDC,PARASITICS): DEF and reports of a stage,
# then the clock slew at the typical corner in a session of its own, from
# the constraints as written, since those of the stage name the slow library
define stage_report
	$(call layout_script,$(1),$(CURDIR)/$(COMMON)/report_stage.tcl,$(BUILD)/$(1)/$(2)_report.log,\
		ODB_FILE=$(CURDIR)/$(BUILD)/$(1)/$(2).odb STAGE_SDC=$(CURDIR)/$(3) STAGE=$(2) STAGE_PARASITICS=$(4) \
		DEF_FILE=$(CURDIR)/$(BUILD)/$(1)/$(2).def REPORT_DIR=$(CURDIR)/$(BUILD)/$(1))
	$(call layout_script,$(1),$(CURDIR)/$(COMMON)/report_stage.tcl,$(BUILD)/$(1)/$(2)_slew.log,\
		CORNERS=typical ODB_FILE=$(CURDIR)/$(BUILD)/$(1)/$(2).odb STAGE_SDC=$(CURDIR)/constraints/$(1).sdc STAGE=$(2) \
		STAGE_PARASITICS=$(4) REPORT_DIR=$(CURDIR)/$(BUILD)/$(1))
	cat $(BUILD)/$(1)/$(2)_summary.txt $(BUILD)/$(1)/$(2)_clock_slew.txt
endef

# $(call abstract,LEVEL,CORNER,LEF): one corner's timing view of the final
# layout, and its abstract LEF if LEF is 1
define abstract
	$(call layout_script,$(1),$(CURDIR)/$(COMMON)/abstract.tcl,$(BUILD)/$(1)/abstract_$(2).log,\
		CORNERS=$(2) ABSTRACT_CORNER=$(2) ODB_FILE=$(CURDIR)/$(BUILD)/$(1)/6_final.odb \
		ABSTRACT_SDC=$(CURDIR)/$(BUILD)/$(1)/abstract.sdc ABSTRACT_DIR=$(CURDIR)/$(BUILD)/$(1) ABSTRACT_LEF=$(3))
endef

# $(call level_rules,LEVEL)
define level_rules
$(1)_DIR     = $(BUILD)/$(1)
$(1)_RESULTS = $(BUILD)/$(1)/flow/results/asap7/$(1)/base
$(1)_LOGS    = $(BUILD)/$(1)/flow/logs/asap7/$(1)/base
$(1)_REPORTS = $(BUILD)/$(1)/flow/reports/asap7/$(1)/base

.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-views \
	$(1)-abstract $(1)-feeds $(1)-picture $(1)-clean
$(1): $(1)-final $(1)-views
$(1)-synth:     $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.def
$(1)-place:     $(BUILD)/$(1)/3_place.def
$(1)-cts:       $(BUILD)/$(1)/4_cts.def
$(1)-grt:       $(BUILD)/$(1)/5_1_grt.def
$(1)-route:     $(BUILD)/$(1)/5_route.def
$(1)-eco:       $(BUILD)/$(1)/5_eco.def
$(1)-final:     $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.gds
$(1)-views:     $(BUILD)/$(1)/$(1).lef $(foreach corner,slow fast typical,$(BUILD)/$(1)/$(1)_$(corner).lib) \
	$(BUILD)/$(1)/$(1).v $(BUILD)/$(1)/$(1).spef
$(1)-abstract:  $(1)-views
$(1)-feeds:     $(BUILD)/$(1)/$(1)_feeds.toml
$(1)-picture:   doc/images/$(1)_placed.png doc/images/$(1)_routed.png

# Synthesis
$(call stamp,$(BUILD)/$(1)/synth.sum,$$($(1)_RTL) constraints/$(1).sdc tools/synth.tcl tools/tools.mk,)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.sum
	@echo "synthesis: $(1)"
	printf '%s\n' $$(abspath $$($(1)_RTL)) > $(BUILD)/$(1)/rtl.f
	$$(call synthesize,$(1),$(BUILD)/$(1)/rtl.f,constraints/$(1).sdc,$(BUILD)/$(1))
	@grep 'FLOW-040' $(BUILD)/$(1)/synth.log

# Outline from the synthesized area
$(BUILD)/$(1)/outline.mk: $(BUILD)/$(1)/1_synth.v $(COMMON)/outline.py $$($(1)_OUTLINE_INPUTS)
	$(PYTHON) $(COMMON)/outline.py $(1) $(BUILD)/$(1)/synth_cells.txt $$@ \
		--utilization $$($(1)_UTILIZATION) $$($(1)_OUTLINE_OPTIONS)

# Floorplan: scan flops, macros, pins, taps and power grid
$(call stamp,$(BUILD)/$(1)/floorplan.sum,$(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/outline.mk \
	flow/$(1)/config.mk flow/$(1)/macros.tcl flow/$(1)/pins.tcl $(wildcard flow/$(1)/regions.tcl) $(COMMON)/common.mk \
	$(COMMON)/scan_swap.tcl $(COMMON)/pdn.tcl tools/tools.mk,$$($(1)_UTILIZATION) $(FLOW_DONT_USE))

$(BUILD)/$(1)/2_floorplan.def: $(BUILD)/$(1)/floorplan.sum
	@echo "floorplan: $(1)"
	flock $(BUILD)/$(1)/.lock rm -rf $(BUILD)/$(1)/flow
	$$(call layout,$(1),do-yosys do-1_synth do-floorplan,$(BUILD)/$(1)/floorplan.log)
	cp $$($(1)_RESULTS)/2_floorplan.odb $(BUILD)/$(1)/2_floorplan.odb
	$$(call layout_script,$(1),$(FLOW_HOME)/scripts/write_def.tcl,$(BUILD)/$(1)/floorplan_def.log,\
		ODB_FILE=$(CURDIR)/$(BUILD)/$(1)/2_floorplan.odb DEF_FILE=$(CURDIR)/$$@)

# Placement: global placement, scan stitching, pins, repair and legalization
$(call stamp,$(BUILD)/$(1)/place.sum,$(BUILD)/$(1)/2_floorplan.def flow/$(1)/config.mk $(COMMON)/common.mk \
	$(COMMON)/scan_stitch.tcl $(COMMON)/repair_settings.tcl $(COMMON)/report_place.tcl tools/tools.mk tools/place_triage.tcl,$(FLOW_DONT_USE))

$(BUILD)/$(1)/3_place.def: $(BUILD)/$(1)/place.sum
	@echo "placement: $(1)"
	$$(call layout,$(1),do-place do-3_6_place_repair_timing,$(BUILD)/$(1)/place.log)
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $(BUILD)/$(1)/3_place.odb
	$$(call layout_script,$(1),$(CURDIR)/$(COMMON)/report_place.tcl,$(BUILD)/$(1)/place_report.log,\
		ODB_FILE=$(CURDIR)/$(BUILD)/$(1)/3_place.odb DEF_FILE=$(CURDIR)/$$@ REPORT_DIR=$(CURDIR)/$(BUILD)/$(1))

# Clock tree: memory clocks on the register tree, constraints read again,
# setup and hold repair at both corners
$(call stamp,$(BUILD)/$(1)/cts.sum,$(BUILD)/$(1)/3_place.def flow/$(1)/config.mk $(COMMON)/common.mk \
	$(COMMON)/back_end.mk $(COMMON)/pre_cts.tcl $(COMMON)/post_cts.tcl $(COMMON)/clock_leaves.tcl $(COMMON)/repair_settings.tcl constraints/$(1).sdc tools/tools.mk,$(FLOW_DONT_USE))

$(BUILD)/$(1)/4_cts.def: $(BUILD)/$(1)/cts.sum
	@echo "clock tree: $(1)"
	cp $(BUILD)/$(1)/3_place.odb $$($(1)_RESULTS)/3_place.odb
	$$(call layout,$(1),do-4_1_cts do-4_cts,$(BUILD)/$(1)/cts.log)
	cp $$($(1)_RESULTS)/4_cts.odb $(BUILD)/$(1)/4_cts.odb
	$$(call stage_report,$(1),4_cts,$$($(1)_RESULTS)/4_cts.sdc,placement)

# Global route with repair on its parasitics
$(call stamp,$(BUILD)/$(1)/grt.sum,$(BUILD)/$(1)/4_cts.def flow/$(1)/config.mk $(COMMON)/common.mk $(wildcard flow/$(1)/pre_grt.tcl) \
	$(COMMON)/back_end.mk $(COMMON)/post_grt.tcl $(COMMON)/repair_settings.tcl tools/pnr_procs.tcl tools/tools.mk,)

$(BUILD)/$(1)/5_1_grt.def: $(BUILD)/$(1)/grt.sum
	@echo "global route: $(1)"
	$$(call layout,$(1),do-5_1_grt,$(BUILD)/$(1)/grt.log)
	cp $$($(1)_RESULTS)/5_1_grt.odb $(BUILD)/$(1)/5_1_grt.odb
	$$(call stage_report,$(1),5_1_grt,$$($(1)_RESULTS)/5_1_grt.sdc,global_routing)

# Detailed route and filler cells
$(call stamp,$(BUILD)/$(1)/route.sum,$(BUILD)/$(1)/5_1_grt.def flow/$(1)/config.mk $(COMMON)/common.mk \
	$(COMMON)/back_end.mk tools/tools.mk,)

$(BUILD)/$(1)/5_route.def: $(BUILD)/$(1)/route.sum
	@echo "detailed route: $(1)"
	$$(call layout,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(BUILD)/$(1)/route.log)
	cp $$($(1)_RESULTS)/5_route.odb $(BUILD)/$(1)/5_route.odb
	$$(call stage_report,$(1),5_route,$$($(1)_RESULTS)/5_route.sdc,extracted)

# Timing repair on the routed database with extracted wires
$(call stamp,$(BUILD)/$(1)/eco.sum,$(BUILD)/$(1)/5_route.def flow/$(1)/config.mk $(COMMON)/common.mk \
	$(COMMON)/back_end.mk $(COMMON)/eco.tcl $(COMMON)/clock_leaves.tcl $(COMMON)/repair_settings.tcl constraints/$(1).sdc tools/pnr_procs.tcl tools/tools.mk,)

$(BUILD)/$(1)/5_eco.def: $(BUILD)/$(1)/eco.sum
	@echo "routed repair: $(1)"
	$$(call layout_script,$(1),$(CURDIR)/$(COMMON)/eco.tcl,$(BUILD)/$(1)/eco.log,\
		ODB_FILE=$(CURDIR)/$(BUILD)/$(1)/5_route.odb ECO_ODB=$(CURDIR)/$(BUILD)/$(1)/5_eco.odb \
		ECO_SDC=$(CURDIR)/$(BUILD)/$(1)/5_eco.sdc)
	$$(call stage_report,$(1),5_eco,$(BUILD)/$(1)/5_eco.sdc,extracted)

# Final database, netlist, parasitics and GDS, from the repaired database
$(call stamp,$(BUILD)/$(1)/final.sum,$(BUILD)/$(1)/5_eco.def flow/$(1)/config.mk $(COMMON)/common.mk \
	$(COMMON)/back_end.mk $(COMMON)/pin_datatype.py tools/tools.mk,)

$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.gds &: $(BUILD)/$(1)/final.sum
	@echo "final: $(1)"
	cp $(BUILD)/$(1)/5_eco.odb $$($(1)_RESULTS)/5_route.odb
	cp $(BUILD)/$(1)/5_eco.sdc $$($(1)_RESULTS)/5_route.sdc
	$$(call layout,$(1),do-finish do-gds,$(BUILD)/$(1)/final.log)
	for file in 6_final.odb 6_final.v 6_final.spef 6_final.sdc; do cp $$($(1)_RESULTS)/$$$$file $(BUILD)/$(1)/$$$$file; done
	$(PYTHON) $(COMMON)/pin_datatype.py $$($(1)_RESULTS)/6_final.gds $(BUILD)/$(1)/6_final.gds
	cp $$($(1)_RESULTS)/6_final.def $(BUILD)/$(1)/6_final.def

# Views for the top: routed abstract and one Liberty view a corner, each
# corner in a session of its own, from constraints without the driving
# cells; the netlist and its parasitics
$(call stamp,$(BUILD)/$(1)/views.sum,$(BUILD)/$(1)/6_final.def constraints/$(1).sdc $(COMMON)/abstract.tcl \
	tools/pnr_procs.tcl tools/tools.mk,)

$(BUILD)/$(1)/abstract.sdc: constraints/$(1).sdc
	grep -v '^set_driving_cell' $$< > $$@

$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib &: $(BUILD)/$(1)/views.sum $(BUILD)/$(1)/abstract.sdc
	$$(call abstract,$(1),slow,1)

$(BUILD)/$(1)/$(1)_fast.lib: $(BUILD)/$(1)/views.sum $(BUILD)/$(1)/abstract.sdc
	$$(call abstract,$(1),fast,0)

$(BUILD)/$(1)/$(1)_typical.lib: $(BUILD)/$(1)/views.sum $(BUILD)/$(1)/abstract.sdc
	$$(call abstract,$(1),typical,0)

$(BUILD)/$(1)/$(1).v $(BUILD)/$(1)/$(1).spef &: $(BUILD)/$(1)/views.sum
	cp $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/$(1).v
	cp $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/$(1).spef

# Supply feed points for sign-off, where the top's M7 straps cross the
# partition's M6 straps. The top's floorplan is read as it stands and not
# rebuilt from here, since it is built from this partition's views. The
# file is written only when its content changes.
$(BUILD)/$(1)/$(1)_feeds.toml: FORCE $(BUILD)/$(1)/6_final.def $(COMMON)/feed_points.py
	$(PYTHON) $(COMMON)/feed_points.py --top $(BUILD)/row_filter/2_floorplan.def --instance $$($(1)_INSTANCE) \
		--partition $(BUILD)/$(1)/6_final.def --out $$@

# Picture of the placed layout
doc/images/$(1)_placed.png: $(BUILD)/$(1)/3_place.def $(COMMON)/picture.tcl $(COMMON)/shrink_png.py
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/3_place.def PICTURE_PNG=$(CURDIR)/$(BUILD)/$(1)/placed.png \
		$(PICTURE_EXE) -no_init -exit $(COMMON)/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
	$(PYTHON) $(COMMON)/shrink_png.py $(BUILD)/$(1)/placed.png $$@

# Picture of the routed layout
doc/images/$(1)_routed.png: $(BUILD)/$(1)/6_final.def $(COMMON)/picture.tcl $(COMMON)/shrink_png.py
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/6_final.def PICTURE_PNG=$(CURDIR)/$(BUILD)/$(1)/routed.png \
		PICTURE_ROUTED=1 $(PICTURE_EXE) -no_init -exit $(COMMON)/picture.tcl > $(BUILD)/$(1)/picture_routed.log 2>&1
	$(PYTHON) $(COMMON)/shrink_png.py $(BUILD)/$(1)/routed.png $$@

$(1)-clean:
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Further levels
# ----------------------------------------------------------------------------

-include $(wildcard flow/*/rules.mk)

clean: $(addsuffix -clean,$(LEVELS))
