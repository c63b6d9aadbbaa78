# ============================================================================
# post_cts.tcl : constraints again and repair after the top's tree
# ============================================================================

# The port budgets count from the mean clock arrival at the registers,
# which is known only now, so the constraints are read again before timing
# repair. The flow has dropped SDC_FILE by this step.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
