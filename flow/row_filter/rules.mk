# ============================================================================
# rules.mk : make rules of the row_filter top level
# ============================================================================

# Included by the root Makefile, after the partitions' rules, with BUILD,
# PYTHON, THREADS, FLOW_DONT_USE and the tool commands set.

TOP_DIR       = $(BUILD)/row_filter
TOP_RESULTS   = $(TOP_DIR)/flow/results/asap7/row_filter/base
TOP_RTL       = $(WRAPPERS) $(sort $(wildcard rtl/top_*.sv)) rtl/row_filter.sv
TOP_FLOW      = flow/row_filter
TOP_ODB_PY    = openroad -python -exit
PLATFORM_LEF  = $(FLOW_HOME)/platforms/asap7/lef
TOP_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Placed abstracts of the partitions; another folder can stand in for them
# while they are being built.
TOP_VIEWS     ?= $(BUILD)
TOP_LEFS      = $(TOP_VIEWS)/filter_lane/filter_lane.lef $(TOP_VIEWS)/rebin/rebin.lef
TOP_SLOW_LIBS = $(TOP_VIEWS)/filter_lane/filter_lane_slow.lib $(TOP_VIEWS)/rebin/rebin_slow.lib
TOP_FAST_LIBS = $(TOP_VIEWS)/filter_lane/filter_lane_fast.lib $(TOP_VIEWS)/rebin/rebin_fast.lib

# The top's layout repeats exactly only at the thread count it was made with.
$(TOP_DIR)/%: THREADS = 4

# Output pins on the east edge, or north for the ECO revision
OUTPUT_PINS_EDGE ?= east

# Synthesis and layout aim the output stream at the ECO revision's 65% of the
# period, so that the base layout already meets it. Sign-off and the base
# revision's reports time it at 55%.
$(TOP_DIR)/%: export OUTPUT_SHARE = 0.65

TOP_LAYOUT_VARIABLES = PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) OUTPUT_PINS_EDGE=$(OUTPUT_PINS_EDGE)

.PHONY: row_filter row_filter-synth row_filter-floorplan row_filter-place row_filter-reports \
	row_filter-cts row_filter-grt row_filter-route row_filter-eco row_filter-final row_filter-check row_filter-picture \
	row_filter-clean
row_filter:           row_filter-final row_filter-reports
row_filter-synth:     $(TOP_DIR)/1_synth.v
row_filter-floorplan: $(TOP_DIR)/2_floorplan.def
row_filter-place:     $(TOP_DIR)/3_place.def
row_filter-cts:       $(TOP_DIR)/4_cts.def
row_filter-grt:       $(TOP_DIR)/5_1_grt.def
row_filter-route:     $(TOP_DIR)/5_route.def
row_filter-eco:       $(TOP_DIR)/5_eco.def
row_filter-final:     $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds
row_filter-reports:   $(TOP_DIR)/output_budget.txt $(TOP_DIR)/row_filter_feeds.toml \
	$(BUILD)/filter_lane/filter_lane_feeds.toml $(BUILD)/rebin/rebin_feeds.toml
row_filter-check:     $(TOP_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD)
row_filter-picture:   doc/images/row_filter_placed.png doc/images/row_filter_routed.png

ifneq ($(wildcard rtl/row_filter.sv),)
all: row_filter
endif
clean: row_filter-clean

# ----------------------------------------------------------------------------
# Synthesis, with the partitions as cells of their abstracts
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(TOP_DIR)/synth.sum,$(TOP_RTL) constraints/row_filter.sdc $(TOP_SLOW_LIBS) $(TOP_LEFS) \
	tools/synth.tcl tools/tools.mk,))

$(TOP_DIR)/1_synth.v: export SYNTH_BLOCK_LIBS = $(abspath $(TOP_SLOW_LIBS))
$(TOP_DIR)/1_synth.v: export SYNTH_BLOCK_LEFS = $(abspath $(TOP_LEFS))
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.sum
	@echo "synthesis: row_filter"
	printf '%s\n' $(abspath $(TOP_RTL)) > $(TOP_DIR)/rtl.f
	$(call synthesize,row_filter,$(TOP_DIR)/rtl.f,constraints/row_filter.sdc,$(TOP_DIR))
	@grep 'FLOW-040' $(TOP_DIR)/synth.log

# ----------------------------------------------------------------------------
# Floorplan: outline and pin plan, partitions, pins, scan flops, taps, grid
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(TOP_DIR)/plan.sum,$(TOP_FLOW)/floorplan.py $(TOP_LEFS),$(OUTPUT_PINS_EDGE)))

$(TOP_DIR)/plan/plan.tcl: $(TOP_DIR)/plan.sum
	$(TOP_ODB_PY) $(TOP_FLOW)/floorplan.py --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
		--lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(addprefix --lef ,$(TOP_LEFS)) \
		--output-edge $(OUTPUT_PINS_EDGE) --out $(TOP_DIR)/plan > $(TOP_DIR)/plan.log 2>&1 \
		|| { cat $(TOP_DIR)/plan.log; exit 1; }
	@grep -A20 '^die' $(TOP_DIR)/plan.log

$(eval $(call stamp,$(TOP_DIR)/floorplan.sum,$(TOP_DIR)/1_synth.v $(TOP_DIR)/plan/plan.tcl constraints/row_filter.sdc \
	$(TOP_FLOW)/config.mk $(TOP_FLOW)/post_floorplan.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/partitions.tcl \
	$(TOP_FLOW)/regions.tcl $(TOP_FLOW)/pdn.tcl flow/common/scan_swap.tcl flow/common/repair_settings.tcl $(TOP_FAST_LIBS) \
	tools/tools.mk,$(OUTPUT_PINS_EDGE) $(FLOW_DONT_USE)))

# A DEF of each step: outline and pins, partitions, grid
$(TOP_DIR)/2_floorplan.def: $(TOP_DIR)/floorplan.sum
	@echo "floorplan: row_filter"
	flock $(TOP_DIR)/.lock rm -rf $(TOP_DIR)/flow
	$(call layout,row_filter,$(TOP_LAYOUT_VARIABLES) do-yosys do-1_synth do-floorplan,$(TOP_DIR)/floorplan.log)
	for step in 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn; do \
		$(call layout_script,row_filter,$(FLOW_HOME)/scripts/write_def.tcl,$(TOP_DIR)/$${step}_def.log,\
			$(TOP_LAYOUT_VARIABLES) ODB_FILE=$(CURDIR)/$(TOP_RESULTS)/$$step.odb DEF_FILE=$(CURDIR)/$(TOP_DIR)/$$step.def) \
			|| exit 1; \
	done
	cp $(TOP_DIR)/2_4_floorplan_pdn.def $@

# The partitions' feed points are read from the top's floorplan.
$(BUILD)/filter_lane/filter_lane_feeds.toml $(BUILD)/rebin/rebin_feeds.toml: $(TOP_DIR)/2_floorplan.def

$(TOP_DIR)/row_filter_feeds.toml: $(TOP_DIR)/2_floorplan.def $(TOP_FLOW)/floorplan.py
	$(TOP_ODB_PY) $(TOP_FLOW)/floorplan.py --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
		$(addprefix --lef ,$(TOP_CELL_LEFS) $(TOP_LEFS)) --out $(TOP_DIR) --feeds $< > $(TOP_DIR)/feed_points.log 2>&1 || { cat $(TOP_DIR)/feed_points.log; exit 1; }

# ----------------------------------------------------------------------------
# Placement: global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(TOP_DIR)/place.sum,$(TOP_DIR)/2_floorplan.def constraints/row_filter.sdc $(TOP_FLOW)/config.mk \
	$(TOP_FLOW)/post_global_place.tcl $(TOP_FLOW)/scan.tcl flow/common/report_place.tcl flow/common/repair_settings.tcl tools/tools.mk,$(FLOW_DONT_USE)))

$(TOP_DIR)/3_place.def: $(TOP_DIR)/place.sum
	@echo "placement: row_filter"
	$(call layout,row_filter,$(TOP_LAYOUT_VARIABLES) do-place do-3_6_place_repair_timing,$(TOP_DIR)/place.log)
	$(call layout_script,row_filter,$(FLOW_HOME)/scripts/write_def.tcl,$(TOP_DIR)/3_3_place_gp_def.log,\
		$(TOP_LAYOUT_VARIABLES) ODB_FILE=$(CURDIR)/$(TOP_RESULTS)/3_3_place_gp.odb DEF_FILE=$(CURDIR)/$(TOP_DIR)/3_3_place_gp.def)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_DIR)/3_place.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_DIR)/3_place.sdc
	$(call layout_script,row_filter,$(CURDIR)/flow/common/report_place.tcl,$(TOP_DIR)/place_report.log,\
		$(TOP_LAYOUT_VARIABLES) DEF_FILE=$(CURDIR)/$@ REPORT_DIR=$(CURDIR)/$(TOP_DIR))

# Output stream against the base budget and the ECO revision's
$(TOP_DIR)/output_budget.txt: $(TOP_DIR)/3_place.def scripts/report_output_budget.tcl
	rm -f $@
	for share in 0.55 0.65; do \
		$(call layout_script,row_filter,$(CURDIR)/scripts/report_output_budget.tcl,$(TOP_DIR)/output_budget_$$share.log,\
			$(TOP_LAYOUT_VARIABLES) ODB_FILE=$(CURDIR)/$(TOP_DIR)/3_place.odb OUTPUT_SHARE=$$share \
			REPORT_FILE=$(CURDIR)/$@) || exit 1; \
	done
	cat $@

# ----------------------------------------------------------------------------
# Clock tree, routing and final layout
# ----------------------------------------------------------------------------

# The stage reports are not inputs of the layout, so a change to their
# scripts takes effect when the stage is next built.

# $(call top_stage_report,STAGE,PARASITICS): DEF, timing and clock reports of a
# stage at the base revision's budgets, the clock slew at the typical corner
# in a session of its own, and the output stream at both budgets. The
# constraints are read as written, since the flow's copy names the slow
# library in its driving cells.
define top_stage_report
	$(call layout_script,row_filter,$(CURDIR)/flow/common/report_stage.tcl,$(TOP_DIR)/$(1)_report.log,\
		$(TOP_LAYOUT_VARIABLES) OUTPUT_SHARE=0.55 ODB_FILE=$(CURDIR)/$(TOP_DIR)/$(1).odb STAGE_SDC=$(CURDIR)/constraints/row_filter.sdc \
		STAGE=$(1) STAGE_PARASITICS=$(2) DEF_FILE=$(CURDIR)/$(TOP_DIR)/$(1).def REPORT_DIR=$(CURDIR)/$(TOP_DIR))
	$(call layout_script,row_filter,$(CURDIR)/flow/common/report_stage.tcl,$(TOP_DIR)/$(1)_slew.log,\
		$(TOP_LAYOUT_VARIABLES) OUTPUT_SHARE=0.55 CORNERS=typical ODB_FILE=$(CURDIR)/$(TOP_DIR)/$(1).odb \
		STAGE_SDC=$(CURDIR)/constraints/row_filter.sdc STAGE=$(1) STAGE_PARASITICS=$(2) REPORT_DIR=$(CURDIR)/$(TOP_DIR))
	rm -f $(TOP_DIR)/$(1)_output_budget.txt
	for share in 0.55 0.65; do \
		$(call layout_script,row_filter,$(CURDIR)/scripts/report_output_budget.tcl,$(TOP_DIR)/$(1)_output_budget_$$share.log,\
			$(TOP_LAYOUT_VARIABLES) ODB_FILE=$(CURDIR)/$(TOP_DIR)/$(1).odb OUTPUT_SHARE=$$share CLOCK_TREE_BUILT=1 \
			STAGE_PARASITICS=$(2) REPORT_FILE=$(CURDIR)/$(TOP_DIR)/$(1)_output_budget.txt) || exit 1; \
	done
	cat $(TOP_DIR)/$(1)_summary.txt $(TOP_DIR)/$(1)_clock_slew.txt $(TOP_DIR)/$(1)_output_budget.txt
endef

# Clock tree, with the constraints read again and timing repaired after it
$(eval $(call stamp,$(TOP_DIR)/cts.sum,$(TOP_DIR)/3_place.def $(TOP_FLOW)/config.mk $(TOP_FLOW)/post_cts.tcl $(TOP_FLOW)/region_buffers.tcl flow/common/repair_settings.tcl \
	constraints/row_filter.sdc tools/tools.mk,$(FLOW_DONT_USE)))

$(TOP_DIR)/4_cts.def: $(TOP_DIR)/cts.sum
	@echo "clock tree: row_filter"
	cp $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.sdc $(TOP_RESULTS)/
	$(call layout,row_filter,$(TOP_LAYOUT_VARIABLES) do-4_1_cts do-4_cts,$(TOP_DIR)/cts.log)
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_DIR)/4_cts.odb
	$(call top_stage_report,4_cts,placement)

# Global route, with repair on its parasitics
$(eval $(call stamp,$(TOP_DIR)/grt.sum,$(TOP_DIR)/4_cts.def $(TOP_FLOW)/config.mk $(TOP_FLOW)/post_grt.tcl $(TOP_FLOW)/region_buffers.tcl flow/common/post_grt.tcl flow/common/repair_settings.tcl tools/pnr_procs.tcl tools/tools.mk,))

$(TOP_DIR)/5_1_grt.def: $(TOP_DIR)/grt.sum
	@echo "global route: row_filter"
	$(call layout,row_filter,$(TOP_LAYOUT_VARIABLES) do-5_1_grt,$(TOP_DIR)/grt.log)
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_DIR)/5_1_grt.odb
	$(call top_stage_report,5_1_grt,global_routing)

# Detailed route and filler cells
$(eval $(call stamp,$(TOP_DIR)/route.sum,$(TOP_DIR)/5_1_grt.def $(TOP_FLOW)/config.mk tools/tools.mk,))

$(TOP_DIR)/5_route.def: $(TOP_DIR)/route.sum
	@echo "detailed route: row_filter"
	$(call layout,row_filter,$(TOP_LAYOUT_VARIABLES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_DIR)/route.log)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_DIR)/5_route.odb
	$(call top_stage_report,5_route,extracted)

# Timing repair on the routed database at the base revision's budgets. The
# stages before it aim the output stream at 65%, where the ready port has no
# setup slack to give, so its hold at the fast corner is mended only here.
$(eval $(call stamp,$(TOP_DIR)/eco.sum,$(TOP_DIR)/5_route.def $(TOP_FLOW)/config.mk flow/common/eco.tcl flow/common/clock_leaves.tcl flow/common/repair_settings.tcl \
	constraints/row_filter.sdc tools/pnr_procs.tcl tools/tools.mk,))

$(TOP_DIR)/5_eco.def: $(TOP_DIR)/eco.sum
	@echo "routed repair: row_filter"
	$(call layout_script,row_filter,$(CURDIR)/flow/common/eco.tcl,$(TOP_DIR)/eco.log,\
		$(TOP_LAYOUT_VARIABLES) OUTPUT_SHARE=0.55 ODB_FILE=$(CURDIR)/$(TOP_DIR)/5_route.odb \
		ECO_ODB=$(CURDIR)/$(TOP_DIR)/5_eco.odb ECO_SDC=$(CURDIR)/$(TOP_DIR)/5_eco.sdc)
	$(call top_stage_report,5_eco,extracted)

# Final database, netlist, parasitics and the GDS merged with the partitions'
$(eval $(call stamp,$(TOP_DIR)/final.sum,$(TOP_DIR)/5_eco.def $(TOP_FLOW)/config.mk flow/common/pin_datatype.py \
	tools/tools.mk,))

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds &: $(TOP_DIR)/final.sum
	@echo "final: row_filter"
	cp $(TOP_DIR)/5_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_DIR)/5_eco.sdc $(TOP_RESULTS)/5_route.sdc
	$(call layout,row_filter,$(TOP_LAYOUT_VARIABLES) do-finish do-gds,$(TOP_DIR)/final.log)
	for file in 6_final.odb 6_final.v 6_final.spef 6_final.sdc 6_final.def; do \
		cp $(TOP_RESULTS)/$$file $(TOP_DIR)/$$file || exit 1; \
	done
	$(PYTHON) flow/common/pin_datatype.py $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Core clock skew and insertion delay, flat across the levels
# ----------------------------------------------------------------------------

TOP_VIEWS_PATH  = $(abspath $(TOP_VIEWS))
TOP_NETLISTS    = $(TOP_VIEWS_PATH)/filter_lane/filter_lane.v $(TOP_VIEWS_PATH)/rebin/rebin.v \
	$(CURDIR)/$(TOP_DIR)/6_final.v
TOP_BLOCK_SPEFS = $(foreach lane,0 1 2 3,u_lane$(lane) $(TOP_VIEWS_PATH)/filter_lane/filter_lane.spef) \
	u_rebin $(TOP_VIEWS_PATH)/rebin/rebin.spef

.PHONY: row_filter-flat-clock
row_filter-flat-clock: $(TOP_DIR)/flat_clock.txt

$(TOP_DIR)/flat_clock.txt: $(TOP_DIR)/6_final.def scripts/flat_clock.tcl
	$(call layout_script,row_filter,$(CURDIR)/scripts/flat_clock.tcl,$(TOP_DIR)/flat_clock.log,\
		$(TOP_LAYOUT_VARIABLES) FLAT_NETLISTS="$(TOP_NETLISTS)" FLAT_TOP_SPEF=$(CURDIR)/$(TOP_DIR)/6_final.spef \
		FLAT_BLOCK_SPEFS="$(TOP_BLOCK_SPEFS)" FLAT_REPORT=$(CURDIR)/$@) || { tail -5 $(TOP_DIR)/flat_clock.log; exit 1; }

# ----------------------------------------------------------------------------
# Setup and hold, flat across the levels
# ----------------------------------------------------------------------------

TOP_SPEF        = $(CURDIR)/$(TOP_DIR)/6_final.spef
FLAT_SDC_func   = constraints/row_filter.sdc
FLAT_SDC_shift  = constraints/row_filter_shift.sdc
FLAT_VIEWS_slow = $(abspath $(TOP_SLOW_LIBS))
FLAT_VIEWS_fast = $(abspath $(TOP_FAST_LIBS))
FLAT_RUNS       = $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))
FLAT_SESSIONS   = $(foreach run,$(FLAT_RUNS),$(TOP_DIR)/flat_top_$(run).txt $(TOP_DIR)/flat_timing_$(run).txt)

# Each partition instance with its level's constraints of the mode
FLAT_LEVEL_SDCS_func  = $(foreach lane,0 1 2 3,u_lane$(lane) $(CURDIR)/constraints/filter_lane.sdc) \
	u_rebin $(CURDIR)/constraints/rebin.sdc
FLAT_LEVEL_SDCS_shift = $(foreach lane,0 1 2 3,u_lane$(lane) $(CURDIR)/constraints/filter_lane_shift.sdc) \
	u_rebin $(CURDIR)/constraints/rebin_shift.sdc
FLAT_LEVEL_FILES      = $(sort $(filter %.sdc,$(FLAT_LEVEL_SDCS_func) $(FLAT_LEVEL_SDCS_shift)))

# The base revision's output budget, in place of the 65% that the top's
# layout rules export
FLAT_SHARE      = 0.55

# $(call flat_variables,RUN): mode, corner and constraints of a run named MODE_CORNER
flat_mode       = $(firstword $(subst _, ,$(1)))
flat_corner     = $(lastword $(subst _, ,$(1)))
flat_variables  = $(TOP_LAYOUT_VARIABLES) OUTPUT_SHARE=$(FLAT_SHARE) FLAT_MODE=$(call flat_mode,$(1)) \
	FLAT_CORNER=$(call flat_corner,$(1)) FLAT_SDC=$(CURDIR)/$(FLAT_SDC_$(call flat_mode,$(1))) FLAT_TOP_SPEF=$(TOP_SPEF)

.PHONY: row_filter-flat-timing
row_filter-flat-timing: $(TOP_DIR)/flat_timing.txt

# The top alone on its partitions' views, as its own sign-off times it,
# which finds the registers that the port budgets count from
$(TOP_DIR)/flat_top_%.txt: $(TOP_DIR)/6_final.def scripts/flat_timing.tcl $(FLAT_SDC_func) $(FLAT_SDC_shift) \
	$(TOP_SLOW_LIBS) $(TOP_FAST_LIBS)
	rm -f $@
	$(call layout_script,row_filter,$(CURDIR)/scripts/flat_timing.tcl,$(TOP_DIR)/flat_top_$*.log,\
		$(call flat_variables,$*) RUN_LOG_NAME_STEM=flat_top_$* FLAT_SCOPE=top \
		FLAT_TOP_ODB=$(CURDIR)/$(TOP_DIR)/6_final.odb FLAT_VIEW_LIBS="$(FLAT_VIEWS_$(call flat_corner,$*))" \
		FLAT_REPORT=$(CURDIR)/$@) || { tail -5 $(TOP_DIR)/flat_top_$*.log; exit 1; }

# The flat block with every level's constraints, its port budgets counted
# from the registers of the top's session of the same mode and corner
$(TOP_DIR)/flat_timing_%.txt: $(TOP_DIR)/flat_top_%.txt scripts/flat_timing.tcl scripts/partition_constraints.tcl \
	$(FLAT_SDC_func) $(FLAT_SDC_shift) $(FLAT_LEVEL_FILES)
	rm -f $@
	$(call layout_script,row_filter,$(CURDIR)/scripts/flat_timing.tcl,$(TOP_DIR)/flat_timing_$*.log,\
		$(call flat_variables,$*) RUN_LOG_NAME_STEM=flat_timing_$* FLAT_SCOPE=flat \
		FLAT_NETLISTS="$(TOP_NETLISTS)" FLAT_BLOCK_SPEFS="$(TOP_BLOCK_SPEFS)" \
		FLAT_LEVEL_SDCS="$(FLAT_LEVEL_SDCS_$(call flat_mode,$*))" FLAT_REFERENCES=$(CURDIR)/$< \
		FLAT_REPORT=$(CURDIR)/$@) || { tail -5 $(TOP_DIR)/flat_timing_$*.log; exit 1; }

$(TOP_DIR)/flat_timing.txt: $(FLAT_SESSIONS)
	rm -f $@
	$(call layout_script,row_filter,$(CURDIR)/scripts/flat_timing.tcl,$(TOP_DIR)/flat_timing.log,\
		$(TOP_LAYOUT_VARIABLES) OUTPUT_SHARE=$(FLAT_SHARE) RUN_LOG_NAME_STEM=flat_timing \
		FLAT_SESSIONS="$(abspath $^)" FLAT_REPORT=$(CURDIR)/$@) || { tail -5 $(TOP_DIR)/flat_timing.log; exit 1; }
	cat $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

doc/images/row_filter_placed.png: $(TOP_DIR)/3_place.def $(TOP_FLOW)/picture.tcl flow/common/shrink_png.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$(TOP_DIR)/placed.png \
		PICTURE_LEFS="$(abspath $(TOP_LEFS))" $(PICTURE_EXE) -no_init -exit $(TOP_FLOW)/picture.tcl \
		> $(TOP_DIR)/picture.log 2>&1
	$(PYTHON) flow/common/shrink_png.py --factor 4 $(TOP_DIR)/placed.png $@

doc/images/row_filter_routed.png: $(TOP_DIR)/6_final.def $(TOP_FLOW)/picture.tcl flow/common/shrink_png.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$(TOP_DIR)/routed.png PICTURE_ROUTED=1 \
		PICTURE_LEFS="$(abspath $(TOP_LEFS))" $(PICTURE_EXE) -no_init -exit $(TOP_FLOW)/picture.tcl \
		> $(TOP_DIR)/picture_routed.log 2>&1
	$(PYTHON) flow/common/shrink_png.py --factor 4 $(TOP_DIR)/routed.png $@

row_filter-clean:
	rm -rf $(TOP_DIR)
