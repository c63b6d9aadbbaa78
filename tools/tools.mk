# ============================================================================
# tools.mk : synthesis, layout, simulation and equivalence commands
# ============================================================================

SYNTH_EXE  := gatesyn
PNR_EXE    := /usr/local/bin/laypnr
SIM_EXE    := poppy
EQUIV_EXE  := eqcheck

# Every run of these tools is pinned to this many threads.
THREADS    ?= 6

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR)
define synthesize
	flock $(4)/.lock $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) > $(4)/synth.log 2>&1
endef

# ----------------------------------------------------------------------------
# Layout, through the flow scripts with the router in place of openroad
# ----------------------------------------------------------------------------

# Options of the router's own, in the flow's variables, and its table of
# failing paths after placement
PNR_OPTIONS = PLACE_TRIAGE_TCL=$(CURDIR)/tools/place_triage.tcl

# The flow's own stages run one after another, also under make -j, whose
# jobs would otherwise start a level's stages side by side.
FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=$(shell command -v yosys) \
	NUM_CORES=$(THREADS) $(PNR_OPTIONS)

# A lock per level keeps two make runs from working on one level at once.
LAYOUT_LOCK = flock $(CURDIR)/build/$(1)/.lock

# $(call layout,LEVEL,FLOW_TARGETS,LOG)
define layout
	$(LAYOUT_LOCK) $(FLOW_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
		WORK_HOME=$(CURDIR)/build/$(1)/flow BUILD_DIR=$(CURDIR)/build/$(1) \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" $(2) > $(3) 2>&1
endef

# $(call layout_script,LEVEL,SCRIPT,LOG,VARIABLES): one session of the router
define layout_script
	$(LAYOUT_LOCK) $(FLOW_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
		WORK_HOME=$(CURDIR)/build/$(1)/flow BUILD_DIR=$(CURDIR)/build/$(1) \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" $(4) run RUN_SCRIPT=$(2) > $(3) 2>&1
endef
