# ============================================================================
# equiv.mk : equivalence checker commands
# ============================================================================

# The proofs run beside layout jobs, so each takes two threads.
EQUIV_THREADS ?= 2

# Wall budget of one level's proof in seconds
EQUIV_WALL_S  ?= 900

# $(call equiv_stages,TOP,FILE_LIST,SDC,WORK): the level's synthesis run
# again with its inner stages, which guide the checker
define equiv_stages
	$(SYNTH_EXE) tools/equiv_stages.tcl $(1) $(2) $(3) $(4)/synth $(EQUIV_THREADS) $(4)/in/stages \
		> $(4)/stages.log 2>&1 || { tail -5 $(4)/stages.log; exit 1; }
endef

# $(call equiv_reference,TOP,FILE_LIST,LIBS,REMOVED_OUTPUTS,WORK): the RTL
# as the golden design
define equiv_reference
	$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) \
		--threads $(EQUIV_THREADS) --findings $(5)/in/ref.findings -o $(5)/in/ref.v -f $(2) \
		> $(5)/reference.log 2>&1 || { tail -5 $(5)/reference.log; exit 1; }
endef

# $(call equiv_job,TOP,NETLIST,CLOCKS,LIBS,REMOVED_OUTPUTS,CONSTANTS,WORK):
# netlist copy and job file
define equiv_job
	$(PYTHON) tools/equiv_job.py --work $(7) --top $(1) --netlist $(2) $(addprefix --clock ,$(3)) \
		$(addprefix --lib ,$(4)) $(addprefix --remove-port ,$(5)) $(addprefix --constant ,$(6)) \
		--threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
endef

# $(call equiv_run,WORK): the checker refuses inputs in its own folder and
# paths through links, so it runs in the real folder with its inputs in in/.
# Only exit 0 is a proof: 2 (no answer) can hide a real difference.
define equiv_run
	cd $(1) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h 'Verdict' $(1)/run.log; exit $$status
endef
