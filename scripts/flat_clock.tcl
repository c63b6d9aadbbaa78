# ============================================================================
# flat_clock.tcl : core clock skew and insertion delay, flat
# ============================================================================

# The routed netlists of the top and of every partition are linked into one
# design and timed at the slow corner with each level's own parasitics, so
# the arrivals at the partitions' registers include the top's tree to their
# clock pins.

set skew_limit      120.0
set insertion_limit 650.0

source $::env(SCRIPTS_DIR)/util.tcl

# ----------------------------------------------------------------------------
# Slow corner: cells and memories, no partition views
# ----------------------------------------------------------------------------

foreach lib $::env(WC_NLDM_LIB_FILES) {
    read_liberty $lib
}
foreach memory {fakeram_256x64 fakeram_256x128} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$memory.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics, a partition's by the path of each instance
# ----------------------------------------------------------------------------

foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN_NAME)

read_spef $::env(FLAT_TOP_SPEF)
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
    read_spef -path $instance $spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals at every register of the core clock
# ----------------------------------------------------------------------------

# Flops only: clock gates, memories and any block still read as a view are
# left out, as sign-off counts skew and latency. No LEF is read, so they are
# found by their cell names.
set late_all {}
set levels {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(ICG|fakeram_|filter_lane$|rebin$)} $master]} {
        continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set name  [get_full_name $pin]
    set path  [split $name /]
    set level [expr {[llength $path] > 2 ? [lindex $path 0] : "top"}]
    dict lappend levels $level [list $early $late $name]
    lappend late_all [list $late $early $name]
}

set report [open $::env(FLAT_REPORT) w]
proc line {report text} {
    puts $report $text
    puts $text
}

line $report [format "%-8s %7s %9s %9s %9s %9s" level flops "early min" "late min" "late mean" "late max"]
foreach level [lsort [dict keys $levels]] {
    set entries [dict get $levels $level]
    set early [lmap entry $entries {lindex $entry 0}]
    set late  [lmap entry $entries {lindex $entry 1}]
    set mean  [expr {[::tcl::mathop::+ {*}$late] / [llength $late]}]
    line $report [format "%-8s %7d %9.1f %9.1f %9.1f %9.1f" $level [llength $entries] \
        [::tcl::mathfunc::min {*}$early] [::tcl::mathfunc::min {*}$late] $mean [::tcl::mathfunc::max {*}$late]]
}

# Skew is the spread of the late arrivals; the insertion delay is the latest
# of them, with the clock port's driver and the late derate.
set sorted [lsort -real -index 0 $late_all]
lassign [lindex $sorted 0] first_late first_early first_name
lassign [lindex $sorted end] last_late last_early last_name
set skew [expr {$last_late - $first_late}]
set early_min [::tcl::mathfunc::min {*}[lmap entry $late_all {lindex $entry 1}]]

line $report [format "skew_ps        %7.1f  limit %5.1f  from %s to %s" $skew $skew_limit $first_name $last_name]
line $report [format "insertion_ps   %7.1f  limit %5.1f  at %s" $last_late $insertion_limit $last_name]
line $report [format "spread_ocv_ps  %7.1f  latest late arrival over earliest early one" [expr {$last_late - $early_min}]]

set verdict [expr {$skew <= $skew_limit && $last_late < $insertion_limit ? "PASS" : "FAIL"}]
line $report "flat clock: $verdict"
close $report
if {$verdict ne "PASS"} {
    exit 1
}
