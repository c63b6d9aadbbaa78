# ============================================================================
# report_place.tcl : placed database, timing and congestion reports
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

set out $::env(REPORT_DIR)
write_def $::env(DEF_FILE)

# ----------------------------------------------------------------------------
# Timing at the slow corner, on estimated wires
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/place_hold.rpt
source_env_var_if_exists PLACE_TRIAGE_TCL

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set units [$block getDbUnitsPerMicron]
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
report_design_area > $out/place_area.rpt

# ----------------------------------------------------------------------------
# Congestion, from a trial global route
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $out/place_congestion.rpt -verbose

set summary [open $out/place_summary.txt w]
puts $summary [format "setup_wns_ps    %.1f" $setup_wns]
puts $summary [format "setup_tns_ps    %.1f" $setup_tns]
puts $summary [format "hold_wns_ps     %.1f" $hold_wns]
puts $summary [format "cells           %d" $cells]
puts $summary [format "cell_area_um2   %.1f" $cell_area]
puts $summary [format "slvt_share      %.3f" [expr {double($slvt) / $cells}]]
puts $summary [exec tail -1 $out/place_area.rpt]
close $summary
