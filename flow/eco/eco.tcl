# ============================================================================
# eco.tcl : ECO revision, output stream on the north edge
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/tools/pnr_procs.tcl

read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/common/repair_settings.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Fillers are laid again at the end, so the counts leave them out.
remove_fillers

proc is_physical {inst} {
    expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}}
}

# Master, place and orientation of every cell
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        if {![is_physical $inst]} {
            dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $states
}

# Pins of every signal net
proc net_states {} {
    set states {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap term [$net getBTerms] {$term getName}]
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}

# Cells added, resized, moved and removed since a state
proc changes {before} {
    set added {}
    set resized {}
    set moved {}
    set after [cell_states]
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend added $name
            continue
        }
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $state 0]} {
            lappend resized $name
        }
        if {[lrange $old 1 end] ne [lrange $state 1 end]} {
            lappend moved $name
        }
    }
    set removed [lmap name [dict keys $before] {
        if {[dict exists $after $name]} continue
        set name
    }]
    dict create added $added resized $resized moved $moved removed $removed
}

set start_cells [cell_states]

# ----------------------------------------------------------------------------
# Frozen cells and nets
# ----------------------------------------------------------------------------

# The clock tree is every cell that drives a clock net, from the ports to
# the register and partition clock pins. Neither these, the registers nor
# the partitions may change, and the clock nets keep their buffering. The
# marks are taken off again before the database is written.
set frozen {}
set marked {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend marked $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set frozen [[$iterm getInst] getName] clock
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![dict exists $frozen [$inst getName]]} {
        dict set frozen [$inst getName] register
    }
}
foreach name [dict keys $frozen] {
    lappend marked [$block findInst $name]
}
set marked [lmap object $marked {
    if {[$object isDoNotTouch]} continue
    $object setDoNotTouch 1
    set object
}]
note "frozen: [llength [lsearch -all [dict values $frozen] clock]] clock cells,\
    [llength [lsearch -all [dict values $frozen] register]] registers and partitions"

# ----------------------------------------------------------------------------
# Edits, legalized and routed
# ----------------------------------------------------------------------------

# Only the cells that an edit added, resized or moved are legalized; the
# others are locked for that time. The nets whose pins changed lose their
# wires and are routed again, together with those in extra_nets.
proc finish_edits {cells nets {extra_nets {}}} {
    set edited [changes $cells]
    set movable [concat [dict get $edited added] [dict get $edited resized] [dict get $edited moved]]
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $movable} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched $extra_nets
    set after [net_states]
    dict for {name pins} $after {
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
            lappend touched $name
        }
    }
    set edited [changes $cells]
    foreach name [concat [dict get $edited added] [dict get $edited resized] [dict get $edited moved]] {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched [$net getName]
            }
        }
    }
    set rerouted 0
    foreach name [lsort -unique $touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    global_route -end_incremental
    detailed_route
    extract_for_timing
    note "edits: [llength [dict get $edited added]] added, [llength [dict get $edited resized]] resized,\
        [llength [dict get $edited moved]] moved, [llength [dict get $edited removed]] removed,\
        $rerouted nets routed again"
}

# ----------------------------------------------------------------------------
# Output stream timing
# ----------------------------------------------------------------------------

# Worst slack and failing ends of each side of the stream, at each corner
proc report_output_stream {title} {
    note "$title"
    foreach corner {slow fast} {
        foreach {side option ports} {
            outputs -to   {out_valid out_data[*]}
            ready   -from {out_ready}
        } {
            set line [format "  %-4s %-7s" $corner $side]
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths $option [get_ports $ports] -path_delay $delay -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1]
                set worst ""
                set failing 0
                foreach path $paths {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        incr failing
                    }
                }
                if {$worst eq ""} {
                    append line [format "  %s %7s     %3d of %3d failing" $check untimed 0 0]
                } else {
                    append line [format "  %s %7.1f ps, %3d of %3d failing" $check $worst $failing [llength $paths]]
                }
            }
            note $line
        }
    }
    note [format "  design  setup %.1f ps (slow), hold %.1f ps (fast), hold %.1f ps (slow)" \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

# ----------------------------------------------------------------------------
# Output pins
# ----------------------------------------------------------------------------

# The output group goes where the floorplan's plan puts it for the north
# edge. Its drivers that the move leaves far from their pins are brought to
# the pins, so that the registers drive the longer wire.
source $::env(FLOORPLAN_PLAN)
lassign $plan_die die_x0 die_y0 die_x1 die_y1
lassign [dict get $plan_pin_groups output] edge layer anchor step align patterns
if {$edge ne "north"} {
    error "eco: the plan puts the output group on the $edge edge"
}

set driver_reach [expr {$::env(ECO_DRIVER_REACH) * $units}]

# The cell that drives a one-input cell's input, where that input is its
# only load and the cell is neither frozen nor a register; empty otherwise
proc single_load_source {inst frozen} {
    set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
        return ""
    }
    set net [[lindex $inputs 0] getNet]
    set source [$net getFirstOutput]
    if {$source eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        return ""
    }
    set cell [$source getInst]
    if {[dict exists $frozen [$cell getName]] || [[$cell getMaster] isSequential]} {
        return ""
    }
    return $cell
}
set top_row [lindex [lsort -integer -decreasing [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]

# The base revision's port chains are members of the region beside their
# east-edge pins (region_buffers.tcl). A cell that the move brings to a north
# pin leaves that region, and joins the one that holds its new place, if any,
# so that legalization keeps it by its pin.
proc move_region {inst} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    set target NULL
    foreach region [$::block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
            set target $region
        }
    }
    set current [$inst getRegion]
    if {$current ne $target} {
        if {$current ne "NULL"} {
            $current removeInst $inst
        }
        if {$target ne "NULL"} {
            $target addInst $inst
        }
    }
}

set cells [cell_states]
set nets [net_states]
global_route -start_incremental

set ports {}
foreach pattern $patterns {
    lappend ports {*}[lsort -decreasing -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set position $anchor
set pin_nets {}
set drivers 0
foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $position $die_y1] -pin_size {0.024 0.3} \
        -force_to_die_boundary
    set term [$block findBTerm $port]
    set net [$term getNet]
    lappend pin_nets [$net getName]

    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $frozen [$inst getName]]} {
            continue
        }
        # The driver, and the single-load cells between it and the register
        # (the inverter after the register's QN), which the base placed
        # beside the east-edge pin
        while {$inst ne ""} {
            lassign [$inst getLocation] x y
            if {abs($x - $pin_x) + abs($top_row - $y) > $driver_reach} {
                $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $top_row
                move_region $inst
                incr drivers
            }
            set inst [single_load_source $inst $frozen]
        }
    }
    set position [expr {$position + $step}]
}

set last [expr {$position - $step}]
if {$last < $die_x0 + 2 * ($die_x1 - $die_x0) / 3} {
    error "eco: the output group leaves the eastern third of the north edge"
}
note [format "pins: %d output ports on %s of the north edge, x %.3f to %.3f um; %d drivers and cells before them brought to them" \
    [llength $ports] $layer $last $anchor $drivers]
finish_edits $cells $nets $pin_nets

# The ECO revision's constraints, read once the wires are extracted, so
# that the port budgets count from the mean clock arrival of the routed tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
report_output_stream "output stream after the pin move"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The base revision's repairs put hold buffers on the output paths with
# their hold margin, and these cost more at the slow corner than 65% leaves.
# Each path that misses setup loses the buffers between its register and its
# port buffer that its hold slack at the fast corner can spare.
proc remove_hold_buffers {setup_margin hold_margin} {
    set removed {}
    foreach port [get_ports {out_valid out_data[*]}] {
        set setup [find_timing_paths -to $port -path_delay max -corner slow]
        if {[get_property $setup slack] >= $setup_margin} {
            continue
        }
        set hold [find_timing_paths -to $port -path_delay min -corner fast]
        set spare [expr {[get_property $hold slack] - $hold_margin}]
        set arrivals {}
        foreach point [get_property $hold points] {
            dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        foreach point [lrange [get_property $setup points] 0 end-2] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $pin]]
            set inst [$::block findInst $name]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] || $name in $removed} {
                continue
            }
            set output [get_full_name $pin]
            set input $name/A
            if {![dict exists $arrivals $output] || ![dict exists $arrivals $input]} {
                continue
            }
            set delay [expr {[dict get $arrivals $output] - [dict get $arrivals $input]}]
            if {$delay <= $spare} {
                lappend removed $name
                set spare [expr {$spare - $delay}]
            }
        }
    }
    if {[llength $removed]} {
        remove_buffers $removed
    }
    return [llength $removed]
}

# The cells between out_ready and the clock gate enables, which are held
# while the output side is repaired
proc ready_cone {} {
    set cone {}
    set frontier [list [[$::block findBTerm out_ready] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || $inst in $cone} {
                    continue
                }
                lappend cone $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $cone
}

# Each step is timed on the wires that the one before it left.
set cells [cell_states]
set nets [net_states]
global_route -start_incremental
note "[remove_hold_buffers $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)] hold buffers removed from output paths"
finish_edits $cells $nets
report_output_stream "output stream without them"

# The ready side misses setup whatever is done to it, and a repair that
# counts it stops short on the output side. The output side is therefore
# repaired first, with the ready cone held and its setup left out of timing
# for that time.
set ready [ready_cone]
foreach inst $ready {
    $inst setDoNotTouch 1
}
set_false_path -setup -from [get_ports out_ready]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set cells [cell_states]
    set nets [net_states]
    global_route -start_incremental
    repair_design
    eco_repair_setup $::env(ECO_SETUP_MARGIN)
    eco_repair_hold $::env(ECO_HOLD_MARGIN)
    finish_edits $cells $nets
    report_output_stream "output stream after repair round $round of the output side"
}
unset_path_exceptions -setup -from [get_ports out_ready]
foreach inst $ready {
    $inst setDoNotTouch 0
}

# Slack of the ready side, setup at the slow corner and hold at the fast one
proc ready_slack {} {
    set setup [find_timing_paths -from [get_ports out_ready] -path_delay max -corner slow]
    set hold  [find_timing_paths -from [get_ports out_ready] -path_delay min -corner fast]
    list [get_property $setup slack] [get_property $hold slack]
}

# The two buffers that all eleven enables share set the balance between
# setup at the slow corner and hold at the fast one. Each takes in turn the
# buffer that gives the most setup slack with hold within the margin, or
# failing that the most hold slack.
proc balance_ready {margin} {
    set buffers {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set cell [$master getName]
            if {![regexp {^(BUF|HB)} $cell]} {
                continue
            }
            set usable 1
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $cell]} {
                    set usable 0
                }
            }
            if {$usable} {
                lappend buffers $cell
            }
        }
    }
    set first [[[$::block findBTerm out_ready] getNet] getITerms]
    set port_buffer [[lindex $first 0] getInst]
    if {[llength $first] != 1 || ![regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
        error "eco: out_ready does not drive a port buffer alone"
    }
    set shared [list $port_buffer]
    foreach iterm [$port_buffer getITerms] {
        if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] == 2} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
                    lappend shared [$load getInst]
                }
            }
        }
    }
    foreach inst [concat $shared $shared] {
        set name [$inst getName]
        set best ""
        foreach cell [lsort -unique $buffers] {
            if {[catch {replace_cell $name $cell}]} {
                continue
            }
            lassign [ready_slack] setup hold
            set score [expr {$hold >= $margin ? $setup : -1e6 + $hold}]
            if {$best eq "" || $score > [lindex $best 0]} {
                set best [list $score $cell]
            }
        }
        replace_cell $name [lindex $best 1]
    }
    lassign [ready_slack] setup hold
    note [format "ready buffers %s: setup %.1f ps, hold %.1f ps before routing" \
        [join [lmap inst $shared {list [$inst getName] [[$inst getMaster] getName]}] ", "] $setup $hold]
}

# The balance is struck again on the wires of the round before.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set cells [cell_states]
    set nets [net_states]
    global_route -start_incremental
    if {$round == 1} {
        eco_repair_setup $::env(ECO_SETUP_MARGIN)
    }
    balance_ready $::env(ECO_HOLD_MARGIN)
    finish_edits $cells $nets
    report_output_stream "output stream after repair round $round of the ready side"
}

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------

set edited [changes $start_cells]
set limit $::env(ECO_CELL_LIMIT)
set count 0
foreach kind {added resized moved} {
    incr count [llength [dict get $edited $kind]]
}
set frozen_changed [llength [lmap name [concat [dict get $edited resized] [dict get $edited moved] [dict get $edited removed]] {
    if {![dict exists $frozen $name]} continue
    set name
}]]
note "cells: [llength [dict get $edited added]] added, [llength [dict get $edited resized]] resized,\
    [llength [dict get $edited moved]] moved, $count in all against $limit;\
    [llength [dict get $edited removed]] removed; $frozen_changed of the clock tree, registers and partitions"
foreach kind {added resized moved removed} {
    foreach name [dict get $edited $kind] {
        puts $report "  $kind $name"
    }
}
if {$count > $limit} {
    close $report
    error "eco: $count cells added, resized or moved, over the limit of $limit"
}

# ----------------------------------------------------------------------------
# Fillers and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

foreach object $marked {
    $object setDoNotTouch 0
}

close $report
write_db $::env(ECO_ODB)
write_sdc -no_timestamp $::env(ECO_SDC)
