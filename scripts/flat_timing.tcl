# ============================================================================
# flat_timing.tcl : setup and hold across the levels, flat
# ============================================================================

# A session times one mode at one corner, since several corners in one
# session mix their clock latencies. A last session without a design reads
# the sessions' files and writes the report and its verdict.

# Loaded drivers whose nets may lack parasitics, in whole or in part
set annotation_limit 0

proc fail {message} {
    puts "flat timing: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Summary of the sessions
# ----------------------------------------------------------------------------

if {[info exists ::env(FLAT_SESSIONS)]} {
    set sessions {}
    set slacks   {}
    set paths    {}
    foreach file $::env(FLAT_SESSIONS) {
        if {![file readable $file]} {
            fail "$file is missing"
        }
        set stream [open $file]
        set lines [split [string trim [read $stream]] "\n"]
        close $stream

        set counts {session 0 setup 0 hold 0 path_setup 0 path_hold 0}
        set names {}
        foreach line $lines {
            if {[regexp {^session (\S+) (\S+) share (\S+) cells (\d+) seconds (\d+) unannotated (\d+) partial (\d+) unloaded (\d+)$} \
                     $line -> mode corner share cells seconds unannotated partial unloaded]} {
                set kind    session
                set numbers [list $share]
                lappend sessions [list $mode $corner $cells $seconds $share $unannotated $partial $unloaded]
            } elseif {[regexp {^slack (\S+) (\S+) (setup|hold) wns (\S+) tns (\S+) failing (\d+)$} \
                           $line -> mode corner check wns tns failing]} {
                set kind    $check
                set numbers [list $wns $tns]
                lappend slacks [list $mode $corner $check $wns $tns $failing]
            } elseif {[regexp {^path (\S+) (\S+) (setup|hold) (\S+) (\S+) (\S+)$} \
                           $line -> mode corner check slack start end]} {
                set kind    path_$check
                set numbers [list $slack]
                lappend paths [list $mode $corner $check $slack $start $end]
            } else {
                fail "$file: line not understood: $line"
            }
            foreach number $numbers {
                if {![string is double -strict $number]} {
                    fail "$file: figure not understood: $line"
                }
            }
            dict incr counts $kind
            lappend names [list $mode $corner]
        }

        if {[llength [lsort -unique $names]] != 1} {
            fail "$file: lines of more than one session"
        }
        foreach {kind low high} {session 1 1 setup 1 1 hold 1 1 path_setup 1 3 path_hold 1 3} {
            set count [dict get $counts $kind]
            if {$count < $low || $count > $high} {
                fail "$file: $count lines of $kind"
            }
        }
    }
    if {[llength [lsort -unique [lmap row $sessions {lrange $row 0 1}]]] != [llength $sessions]} {
        fail "a mode and corner was timed twice"
    }

    # Setup and hold at the slow corner and hold at the fast one are judged,
    # setup at the fast corner is reported only.
    set misses {}
    foreach row $slacks {
        lassign $row mode corner check wns
        if {($corner eq "slow" || $check eq "hold") && $wns < 0} {
            lappend misses [format "%s %s %s %.1f ps" $mode $corner $check $wns]
        }
    }
    set verdict [expr {[llength $misses] ? "FAIL ([join $misses {, }])" : "PASS"}]

    set share [lsearch -inline -index 0 $sessions func]
    if {$share eq ""} {
        fail "no session of the functional mode"
    }
    set share [lindex $share 4]
    if {[info exists ::env(OUTPUT_SHARE)] && abs($share - $::env(OUTPUT_SHARE)) > 0.001} {
        fail "the functional mode timed the output stream at $share, not at OUTPUT_SHARE $::env(OUTPUT_SHARE)"
    }

    set report [open $::env(FLAT_REPORT) w]
    puts $report [format "Flat timing of %s with every partition from its netlist, output stream at %.0f%% of the core period (OUTPUT_SHARE %.2f)" \
        $::env(DESIGN_NAME) [expr {100 * $share}] $share]
    puts $report ""
    puts $report "Sessions, with the output stream's share of its clock period, the loaded drivers whose\
        parasitics are missing in whole or in part (limit $annotation_limit) and the unloaded drivers"
    puts $report [format "%-6s %-6s %8s %8s %7s %12s %8s %9s" mode corner cells seconds share unannotated partial unloaded]
    foreach row $sessions {
        puts $report [format "%-6s %-6s %8d %8d %7.3f %12d %8d %9d" {*}$row]
    }
    puts $report ""
    puts $report "Slack, setup at the fast corner for information only"
    puts $report [format "%-6s %-6s %-6s %9s %11s %8s" mode corner check wns_ps tns_ps failing]
    foreach row $slacks {
        puts $report [format "%-6s %-6s %-6s %9.1f %11.1f %8d" {*}$row]
    }
    puts $report ""
    puts $report "Worst paths, one an endpoint"
    puts $report [format "%-6s %-6s %-6s %9s  %s" mode corner check slack_ps "startpoint -> endpoint"]
    foreach row $paths {
        lassign $row mode corner check slack start end
        puts $report [format "%-6s %-6s %-6s %9.1f  %s -> %s" $mode $corner $check $slack $start $end]
    }
    puts $report ""
    puts $report "flat timing: $verdict"
    close $report
    exit
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set started [clock seconds]
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set sdc     $::env(FLAT_SDC)

set top_spef    $::env(FLAT_TOP_SPEF)
set block_spefs $::env(FLAT_BLOCK_SPEFS)
set inputs [list $sdc $top_spef {*}$::env(FLAT_NETLISTS)]
foreach {instance spef} $block_spefs {
    lappend inputs $spef
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

switch $corner {
    slow    { set libraries $::env(WC_NLDM_LIB_FILES) }
    fast    { set libraries $::env(BC_NLDM_LIB_FILES) }
    default { fail "no libraries for corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}

# The memories have a typical view only, which the constraints derate.
foreach memory {fakeram_256x64 fakeram_256x128} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$memory.lib
}

# ----------------------------------------------------------------------------
# Netlists, linked with the hierarchy kept
# ----------------------------------------------------------------------------

# read_spef -path needs the partitions' instances, and a partition whose
# netlist is missing would only become an empty box.
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(DESIGN_NAME)

foreach {instance spef} $block_spefs {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        fail "$instance has no cells of its netlist"
    }
}
set cell_count [llength [get_cells -hierarchical -quiet -filter is_hierarchical==false *]]

# ----------------------------------------------------------------------------
# Parasitics, a partition's by the path of each instance
# ----------------------------------------------------------------------------

foreach {instance spef} [list {} $top_spef {*}$block_spefs] {
    set options [expr {$instance eq "" ? {} : [list -path $instance]}]
    if {[catch {read_spef {*}$options $spef} result] || $result eq "0"} {
        fail "$spef could not be read: $result"
    }
}

# Drivers without parasitics, or with some of their loads left out. An
# output that drives nothing (an unused memory bit, a spare carry) has no
# wire to extract and is counted apart.
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set counts  {}
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set counts $kind $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && [dict size $counts] == 1} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$pin ne "" && ($net eq "" || [llength [sta::net_load_pins $net]] == 0)} {
            incr unloaded
        } else {
            lappend missing $name
        }
    } elseif {[regexp {^ (\S+)$} $line -> name] && [dict size $counts] == 2} {
        lappend missing $name
    } elseif {![regexp {^(  \S+)?$} $line]} {
        fail "parasitic annotation report not understood: $line"
    }
}
if {[dict size $counts] != 2} {
    fail "parasitic annotation report not understood: $annotation"
}
set unannotated [expr {[dict get $counts unannotated] - $unloaded}]
set partial     [dict get $counts "partially unannotated"]
if {[llength $missing] > $annotation_limit} {
    puts [join [lrange $missing 0 40] "\n"]
    fail "$unannotated loaded drivers without parasitics and $partial with some loads left out, limit $annotation_limit"
}

# ----------------------------------------------------------------------------
# Constraints of the mode, on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Output stream budget as timed, a share of its clock's period
set ends [find_timing_paths -path_delay max -to [get_ports out_valid]]
if {[llength $ends] == 0} {
    fail "out_valid has no timed path"
}
set end [lindex $ends 0]
set period [get_property [$end target_clk] period]
set share [expr {[sta::time_sta_ui [$end margin]] / $period}]

# ----------------------------------------------------------------------------
# Slack, failing endpoints and worst paths
# ----------------------------------------------------------------------------

set lines {}
foreach {check min_max} {setup max hold min} {
    set wns     [worst_slack -$min_max]
    set tns     [total_negative_slack -$min_max]
    set failing [sta::endpoint_violation_count $min_max]
    if {![string is double -strict $wns] || abs($wns) > 1e6} {
        fail "no $check slack: $wns"
    }
    lappend lines [format "slack %s %s %s wns %.1f tns %.1f failing %d" $mode $corner $check $wns $tns $failing]

    set worst {}
    foreach end [find_timing_paths -path_delay $min_max -group_path_count 3 -endpoint_path_count 1] {
        set start [[[$end path] start_path] pin]
        lappend worst [list [sta::time_sta_ui [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
    }
    foreach path [lrange [lsort -real -index 0 $worst] 0 2] {
        lappend lines [format "path %s %s %s %.1f %s %s" $mode $corner $check {*}$path]
    }
}
set lines [linsert $lines 0 [format "session %s %s share %.3f cells %d seconds %d unannotated %d partial %d unloaded %d" \
    $mode $corner $share $cell_count [expr {[clock seconds] - $started}] $unannotated $partial $unloaded]]

set report [open $::env(FLAT_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
