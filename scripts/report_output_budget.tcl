# ============================================================================
# report_output_budget.tcl : output stream slack at a chosen port budget
# ============================================================================

# The ECO revision raises the output and ready budgets from 55% to 65% of
# the core period. This times the placed or routed top level with the
# budget in OUTPUT_SHARE, which the constraints read, and appends one line
# for each side of the stream and one for the whole design.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/tools/pnr_procs.tcl
read_db $::env(ODB_FILE)

set share $::env(OUTPUT_SHARE)
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics placement
if {[info exists ::env(STAGE_PARASITICS)]} {
    set parasitics $::env(STAGE_PARASITICS)
}
switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { extract_for_timing }
}

# The port budgets count from the mean clock arrival, which the constraints
# find from the wires, so they are read once the parasitics are in.
if {[env_var_equals CLOCK_TREE_BUILT 1]} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
if {[env_var_equals CLOCK_TREE_BUILT 1]} {
    set_propagated_clock [all_clocks]
}

set report [open $::env(REPORT_FILE) a]
foreach {side option ports} {
    outputs -to   {out_valid out_data[*]}
    ready   -from {out_ready}
} {
    set paths [find_timing_paths $option [get_ports $ports] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
    set worst   [lindex $paths 0]
    set failing 0
    foreach path $paths {
        if {[$path slack] < [$worst slack]} {
            set worst $path
        }
        if {[$path slack] < 0} {
            incr failing
        }
    }
    puts $report [format "%-8s %3.0f%%  worst %8.1f ps  ends %4d  failing %4d  at %s" \
        $side [expr {100 * $share}] [expr {[$worst slack] * 1e12}] [llength $paths] $failing \
        [get_full_name [$worst pin]]]
}
puts $report [format "%-8s %3.0f%%  worst %8.1f ps  total %.1f ps" all [expr {100 * $share}] \
    [worst_slack -max] [total_negative_slack -max]]
close $report
