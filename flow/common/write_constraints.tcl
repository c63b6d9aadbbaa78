# ============================================================================
# write_constraints.tcl : a routed level's constraints, written out
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/tools/pnr_procs.tcl

# The port budgets count from the mean clock arrival of the routed tree, so
# the constraints are read once the wires are extracted. The written copy
# then names the register whose clock arrival stands for the mean.
set ::clock_tree_built 1
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_for_timing

read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
