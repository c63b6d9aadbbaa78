# ============================================================================
# rules.mk : hand-off views of the row filter for the chip top
# ============================================================================

# Included by the root Makefile after the top's rules. The views of the base
# revision are taken from the routed top and its partitions, with the output
# stream at the base revision's 55%.

VIEWS_DIR      = $(BUILD)/handoff/base
VIEWS_LEVELS   = filter_lane rebin row_filter
VIEWS_CORNERS  = slow fast typical
VIEWS_FILES    = row_filter.gds row_filter.lef row_filter.v row_filter_func.sdc row_filter_shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),row_filter_$(corner).lib) \
	$(foreach level,$(VIEWS_LEVELS),$(level).spef)

# The views are written by the top's layout sessions, at the top's count.
$(VIEWS_DIR)/%: THREADS = 4

.PHONY: handoff
handoff: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))

ifneq ($(wildcard rtl/row_filter.sv),)
all: handoff
endif

# Layout and netlist: the partitions' modules ahead of the top's
$(VIEWS_DIR)/row_filter.gds: $(TOP_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/row_filter.v: $(BUILD)/filter_lane/filter_lane.v $(BUILD)/rebin/rebin.v $(TOP_DIR)/6_final.def
	@mkdir -p $(@D)
	cat $(filter %.v,$^) $(TOP_DIR)/6_final.v > $@

# Parasitics of each level, for read_spef -path on each partition instance
$(VIEWS_DIR)/row_filter.spef: $(TOP_DIR)/6_final.def
	@mkdir -p $(@D)
	cp $(TOP_DIR)/6_final.spef $@

$(VIEWS_DIR)/filter_lane.spef: $(BUILD)/filter_lane/filter_lane.spef
$(VIEWS_DIR)/rebin.spef: $(BUILD)/rebin/rebin.spef
$(VIEWS_DIR)/filter_lane.spef $(VIEWS_DIR)/rebin.spef:
	@mkdir -p $(@D)
	cp $< $@

# Constraints by mode, with the port budgets tied to the routed tree
$(VIEWS_DIR)/row_filter_func.sdc: constraints/row_filter.sdc
$(VIEWS_DIR)/row_filter_shift.sdc: constraints/row_filter_shift.sdc
$(VIEWS_DIR)/row_filter_%.sdc: $(TOP_DIR)/6_final.def flow/common/write_constraints.tcl
	@mkdir -p $(@D)
	$(call layout_script,row_filter,$(CURDIR)/flow/common/write_constraints.tcl,$(VIEWS_DIR)/constraints_$*.log,\
		$(TOP_LAYOUT_VARIABLES) OUTPUT_SHARE=0.55 ODB_FILE=$(CURDIR)/$(TOP_DIR)/6_final.odb \
		VIEW_SDC=$(CURDIR)/$(filter constraints/%,$^) VIEW_SDC_OUT=$(CURDIR)/$@)

# Abstract and one timing model a corner, each corner in a session of its
# own, from the functional constraints without the driving cells
$(VIEWS_DIR)/abstract.sdc: constraints/row_filter.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/row_filter.lef: $(VIEWS_DIR)/row_filter_slow.lib

$(VIEWS_DIR)/row_filter_%.lib: $(TOP_DIR)/6_final.def $(VIEWS_DIR)/abstract.sdc flow/common/abstract.tcl
	$(call layout_script,row_filter,$(CURDIR)/flow/common/abstract.tcl,$(VIEWS_DIR)/abstract_$*.log,\
		$(TOP_LAYOUT_VARIABLES) OUTPUT_SHARE=0.55 CORNERS=$* ABSTRACT_CORNER=$* \
		ODB_FILE=$(CURDIR)/$(TOP_DIR)/6_final.odb ABSTRACT_SDC=$(CURDIR)/$(VIEWS_DIR)/abstract.sdc \
		ABSTRACT_DIR=$(CURDIR)/$(VIEWS_DIR) ABSTRACT_LEF=$(if $(filter slow,$*),1,0))
