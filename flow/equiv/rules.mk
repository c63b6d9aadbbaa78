# ============================================================================
# rules.mk : equivalence of each level's netlist with its RTL
# ============================================================================

# Included by the root Makefile with BUILD, PYTHON, FORCE, the tool commands
# and the levels' source lists set. No target here builds a layout: each
# proves the final netlist that the flow left, or the one that
# EQUIV_NETLIST_<level> names.

include tools/equiv.mk

EQUIV_LEVELS  = filter_lane rebin row_filter
EQUIV_TARGETS = $(addprefix equiv-,$(EQUIV_LEVELS))

# The checker refuses a path through a link, and build is one.
EQUIV_DIR = $(if $(realpath $(BUILD)),$(realpath $(BUILD))/equiv,$(error no $(BUILD) folder))

# Cell and memory libraries, as synthesis reads them
EQUIV_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,L R SL,\
	$(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

filter_lane_EQUIV_RTL    = $(filter_lane_RTL)
filter_lane_EQUIV_CLOCKS = clk
filter_lane_EQUIV_LIBS   = $(EQUIV_CELL_LIBS)

rebin_EQUIV_RTL          = $(rebin_RTL)
rebin_EQUIV_CLOCKS       = clk
rebin_EQUIV_LIBS         = $(EQUIV_CELL_LIBS)

# The partitions are cells of their slow views on both sides.
row_filter_EQUIV_RTL     = $(TOP_RTL)
row_filter_EQUIV_CLOCKS  = clk reg_clk
row_filter_EQUIV_LIBS    = $(EQUIV_CELL_LIBS) $(TOP_SLOW_LIBS)

EQUIV_NETLIST_filter_lane ?= $(BUILD)/filter_lane/6_final.v
EQUIV_NETLIST_rebin       ?= $(BUILD)/rebin/6_final.v
EQUIV_NETLIST_row_filter  ?= $(BUILD)/row_filter/6_final.v

# The RTL ties scan_out to 0 and the stitched chains drive it, so it is
# taken off both sides. The proof holds in functional mode.
EQUIV_REMOVED_OUTPUTS = scan_out
EQUIV_CONSTANTS       = scan_en=0

# The top's synthesis settings, so that its stages match its netlist
equiv-row_filter: export SYNTH_BLOCK_LIBS = $(abspath $(TOP_SLOW_LIBS))
equiv-row_filter: export SYNTH_BLOCK_LEFS = $(abspath $(TOP_LEFS))
equiv-row_filter: export OUTPUT_SHARE = 0.65

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

.PHONY: equiv $(EQUIV_TARGETS)
equiv: $(EQUIV_TARGETS)

$(EQUIV_TARGETS): equiv-%:
	@test -s $(EQUIV_NETLIST_$*) || { echo "equivalence: $*: no netlist $(EQUIV_NETLIST_$*)"; exit 1; }
	rm -rf $(EQUIV_DIR)/$*
	mkdir -p $(EQUIV_DIR)/$*/in $(EQUIV_DIR)/$*/synth
	@date +%s > $(EQUIV_DIR)/$*/start_time
	printf '%s\n' $(abspath $($*_EQUIV_RTL)) > $(EQUIV_DIR)/$*/rtl.f
	$(call equiv_stages,$*,$(EQUIV_DIR)/$*/rtl.f,constraints/$*.sdc,$(EQUIV_DIR)/$*)
	@cmp -s $(EQUIV_DIR)/$*/synth/1_synth.v $(BUILD)/$*/1_synth.v \
		|| echo "equivalence: $*: the stages' netlist differs from $(BUILD)/$*/1_synth.v, so they guide less"
	$(call equiv_reference,$*,$(EQUIV_DIR)/$*/rtl.f,$($*_EQUIV_LIBS),$(EQUIV_REMOVED_OUTPUTS),$(EQUIV_DIR)/$*)
	$(call equiv_job,$*,$(EQUIV_NETLIST_$*),$($*_EQUIV_CLOCKS),$($*_EQUIV_LIBS),$(EQUIV_REMOVED_OUTPUTS),\
		$(EQUIV_CONSTANTS),$(EQUIV_DIR)/$*)
	@date +%s > $(EQUIV_DIR)/$*/proof_time
	$(call equiv_run,$(EQUIV_DIR)/$*)
	@now=$$(date +%s); echo "equivalence: $*: $(EQUIV_NETLIST_$*) proved equal to the RTL," \
		"proof $$((now - $$(cat $(EQUIV_DIR)/$*/proof_time))) s, level $$((now - $$(cat $(EQUIV_DIR)/$*/start_time))) s"
