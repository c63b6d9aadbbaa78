# ============================================================================
# report_stage.tcl : DEF, timing, clock and cell reports of a stage
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/tools/pnr_procs.tcl
source $::env(PROJECT_DIR)/tools/report_clock.tcl

read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set stage $::env(STAGE)
set out   $::env(REPORT_DIR)
if {[info exists ::env(DEF_FILE)]} {
    write_def $::env(DEF_FILE)
}

# Parasitics by placement, by the global routes kept in the database, or
# extracted from the routed wires
switch $::env(STAGE_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { extract_for_timing }
}

# The port budgets count from the mean clock arrival, which the constraints
# find from the wires, so they are read only once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock slew at the typical corner alone
# ----------------------------------------------------------------------------

if {$::env(CORNERS) eq "typical"} {
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set summary [open $out/${stage}_clock_slew.txt w]
    puts $summary [format "clock_slew_typical_ps  %.1f  %s" $worst $worst_pin]
    close $summary
    exit
}

# ----------------------------------------------------------------------------
# Timing at both corners
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/${stage}_hold.rpt
report_clock_arrivals {slow fast} $out/${stage}_clock.txt

set lines {}
foreach corner {slow fast} {
    lappend lines [format "setup_wns_%s_ps   %8.1f" $corner [worst_slack -max -corner $corner]]
    lappend lines [format "setup_tns_%s_ps   %8.1f" $corner [total_negative_slack -max -corner $corner]]
    lappend lines [format "hold_wns_%s_ps    %8.1f" $corner [worst_slack -min -corner $corner]]
    lappend lines [format "hold_tns_%s_ps    %8.1f" $corner [total_negative_slack -min -corner $corner]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
lappend lines [format "cells             %8d" $cells]
lappend lines [format "cell_area_um2     %8.1f" $cell_area]
lappend lines [format "slvt_share        %8.3f" [expr {double($slvt) / $cells}]]
report_design_area > $out/${stage}_area.rpt
lappend lines [exec tail -1 $out/${stage}_area.rpt]

set summary [open $out/${stage}_summary.txt w]
puts $summary [join $lines "\n"]
close $summary
