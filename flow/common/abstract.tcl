# ============================================================================
# abstract.tcl : routed partition abstract for one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/tools/pnr_procs.tcl

# The port delays count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_db $::env(ODB_FILE)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_for_timing

# The model must not count a source latency of its own.
set_clock_latency -source 0 [all_clocks]

set corner $::env(ABSTRACT_CORNER)
set name   $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(ABSTRACT_DIR)/${name}_$corner.lib

if {$::env(ABSTRACT_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
