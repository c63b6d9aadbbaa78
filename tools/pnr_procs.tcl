# ============================================================================
# pnr_procs.tcl : laypnr steps that the flow scripts call
# ============================================================================

# Extracted wires handed to the timer, without a SPEF file in between
proc extract_for_timing {} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# Setup repair that changes the cells of failing paths alone, and hold
# repair to the margin
proc repair_failing_paths {hold_margin} {
    repair_timing -few_cells -setup_margin 0 -hold_margin $hold_margin -repair_tns 100 -verbose
}

# Repair on extracted wires: routes and extracts again after each round
proc repair_routed {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]
}

# Later repairs keep a buffer at every port
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}
