# ============================================================================
# post_grt.tcl : repair on global-route parasitics, failing paths alone
# ============================================================================

# The flow's own repair at this step sizes every cell together, failing or
# not. On the lane that swapped 8,800 cells to another threshold and took
# the SLVT share from 11% to 26%, against 28% allowed, for 20 endpoints that
# missed by up to 11 ps. This repair changes the cells of failing paths
# alone.
source $::env(PROJECT_DIR)/flow/common/repair_settings.tcl

estimate_parasitics -global_routing
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing

# The constraints are read again so that the port budgets count from the
# mean clock arrival on these parasitics, not from the register that was
# nearest to it after the tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

repair_failing_paths $::env(HOLD_SLACK_MARGIN)

# The incremental routes after repair left 71 tracks over the rebin's
# adjusted capacity where its first route had none, so a level that sets
# GLOBAL_ROUTE_AFTER_REPAIR to full is routed again as a whole.
if {[info exists ::env(GLOBAL_ROUTE_AFTER_REPAIR)] && $::env(GLOBAL_ROUTE_AFTER_REPAIR) eq "full"} {
    detailed_placement
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

estimate_parasitics -global_routing
