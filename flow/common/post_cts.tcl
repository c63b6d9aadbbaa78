# ============================================================================
# post_cts.tcl : memory clocks, constraints again and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins onto the register tree
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/common/clock_leaves.tcl

# Each memory gets a buffer of its own beside its clock pin, fed by the
# input net of the nearest leaf buffer, so that it is clocked about as the
# registers of that leaf are. The clock pin takes 25 fF, so the buffer is
# one size above the usual leaf.
set units  [$block getDbUnitsPerMicron]
set leaves [clock_leaf_buffers $block]
set buffer $::env(MEMORY_CLOCK_BUFFER)
set count  0
foreach iterm $::memory_clock_pins {
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set box [$macro getBBox]
    set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]

    set best [nearest_leaf $leaves $pin_x $pin_y]
    set parent [[$best findITerm A] getNet]
    $iterm connect $parent

    set x [expr {($pin_x + $outward * 2.5 * $units) / double($units)}]
    set y [expr {$pin_y / double($units)}]
    set pin [get_pins [$macro getName]/clk]
    insert_buffer -buffer_cell $buffer -load_pins $pin -location [list $x $y] \
        -buffer_name memory_clock_$count -net_name memory_clock_$count
    puts [format "Memory clock: %s from %s" [$macro getName] [$parent getName]]
    incr count
}
global_connect

# ----------------------------------------------------------------------------
# Constraints again, timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which is known only now, so the constraints are read again before timing
# repair. The flow has dropped SDC_FILE by this step.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

source $::env(PROJECT_DIR)/flow/common/repair_settings.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
