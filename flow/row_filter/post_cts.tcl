# ============================================================================
# post_cts.tcl : output gates, constraints and repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Output register clock gates
# ----------------------------------------------------------------------------

# out_ready reaches the enables of the output stage's clock gates in its
# arrival cycle (the output register's, the count's, the valid flag's and
# the FIFO read side's). The tree builder drives each gate's registers through
# buffers of their own, which clocks the gate that much ahead of them and
# takes the time from the enable's setup. Each of these gates therefore
# drives its registers directly, as a stronger SLVT gate placed at their
# centre.
set output_gate_cell ICGx4_ASAP7_75t_SL

set block [ord::get_db_block]
set output_gate_master [[ord::get_db] findMaster $output_gate_cell]
set output_gates [lmap gate [get_cells {u_output.g_sample*.u_gate.u_icg u_output.u_count_gate.u_icg
                                        u_output.u_valid_gate.u_icg u_output_fifo.u_read_gate.u_icg}] {
    $block findInst [get_full_name $gate]
}]

# One tap for every gate: the tree builder spreads them over several leaf
# buffers, and one that taps early clocks its registers up to 60 ps before
# the mean. The leaf net that feeds the most gates takes them all, and
# buffers left without a load are removed.
set taps {}
foreach gate $output_gates {
    dict incr taps [[[$gate findITerm CLK] getNet] getName]
}
set tap [lindex [lsort -stride 2 -index 1 -integer -decreasing $taps] 0]
set tap_net [$block findNet $tap]
foreach gate $output_gates {
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    if {$old_net eq $tap_net} {
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $tap_net
    if {[llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
    }
}
puts "post_cts: output gates tapped from $tap"

foreach gate $output_gates {
    set gated [[$gate findITerm GCLK] getNet]

    set buffered 1
    while {$buffered} {
        set buffered 0
        foreach load [$gated getITerms] {
            set inst [$load getInst]
            if {$inst eq $gate || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set branch [[$inst findITerm Y] getNet]
            foreach sink [$branch getITerms] {
                if {[$sink getIoType] eq "INPUT"} {
                    $sink disconnect
                    $sink connect $gated
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $branch
            set buffered 1
        }
    }

    set x 0
    set y 0
    set sinks 0
    foreach load [$gated getITerms] {
        if {[$load getInst] eq $gate} {
            continue
        }
        lassign [[$load getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        incr sinks
    }
    $gate swapMaster $output_gate_master
    $gate setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
    puts "post_cts: [$gate getName] drives $sinks registers directly"
}

# Without their buffers the gated registers are clocked 35 to 45 ps before
# the mean, beyond the port registers' offset limit. Two buffers ahead of
# the gates' clock pins take them back to the mean, and give the enables as
# much more time. A BUFx5 drives the eleven clock pins (a BUFx4 left 65 ps of
# slew there at the typical corner, over the limit of 60 ps), and a BUFx2
# ahead of it adds the rest of the delay.
set output_gate_driver BUFx5_ASAP7_75t_L
set output_gate_delay  BUFx2_ASAP7_75t_L

set x 0.0
set y 0.0
foreach gate $output_gates {
    lassign [$gate getLocation] gate_x gate_y
    set x [expr {$x + $gate_x}]
    set y [expr {$y + $gate_y}]
}
set micron [$block getDbUnitsPerMicron]
set location [list [expr {$x / [llength $output_gates] / $micron}] [expr {$y / [llength $output_gates] / $micron}]]
set clock_pins [lmap gate $output_gates { get_pins [$gate getName]/CLK }]
set driver [insert_buffer -buffer_cell $output_gate_driver -load_pins $clock_pins -location $location \
    -buffer_name output_gate_driver -net_name output_gate_clock]
insert_buffer -buffer_cell $output_gate_delay -load_pins [get_pins [get_full_name $driver]/A] -location $location \
    -buffer_name output_gate_delay -net_name output_gate_tap

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------

# The repair's buffers join their regions before its detailed placement.
source [file dirname [info script]]/region_buffers.tcl

# The port budgets count from the mean clock arrival at the registers,
# which is known only now, so the constraints are read again before timing
# repair. The flow has dropped SDC_FILE by this step.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

source $::env(PROJECT_DIR)/flow/common/repair_settings.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------

# Sign-off holds every register within 5% of the period (33 ps) of the mean
# clock arrival. The tree builder leaves some groups outside it, and which
# ones changes from one build to the next: a gate's 24 registers 46 ps
# late, or a core reset copy 38 ps early. Each clock gate's group and each
# register outside a gate is brought back towards the mean on placement
# wires, which read these offsets up to 15 ps smaller than sign-off does.
# The output gates keep the tuning above.
set late_limit   10.0
set early_limit -15.0
set ::early_buffer BUFx2_ASAP7_75t_L
set gate_sizes   {ICGx2_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_SL}

proc gated_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || $inst eq $gate} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc delay_clock {pin location name} {
    insert_buffer -buffer_cell $::early_buffer -load_pins $pin -location $location \
        -buffer_name $name -net_name $name
    estimate_parasitics -placement
}

proc location_of {inst} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    list [expr {$x / double($micron)}] [expr {$y / double($micron)}]
}

set core_clock [get_clocks clk]
set core_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {([string match *DFF* $cell] || [string match SDF* $cell])
        && [lsearch -exact [get_property $pin clocks] $core_clock] >= 0} {
        lappend core_pins $pin
    }
}
set mean [mean_arrival $core_pins]
puts "post_cts: [llength $core_pins] registers of clk, mean clock arrival [format %.1f $mean] ps"

# Gated groups: a late gate is sized up until its group is no longer late,
# an early one gets a buffer ahead of its clock pin, two at most
set delayed 0
set behind_gates {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate in $output_gates} {
        continue
    }
    set registers [gated_registers $gate]
    if {![llength $registers]} {
        continue
    }
    lappend behind_gates {*}[lmap pin $registers { get_full_name $pin }]
    set offset [expr {[mean_arrival $registers] - $mean}]
    set before $offset
    foreach size $gate_sizes {
        if {$offset <= $late_limit} {
            break
        }
        $gate swapMaster [[ord::get_db] findMaster $size]
        set offset [expr {[mean_arrival $registers] - $mean}]
    }
    for {set round 0} {$round < 2 && $offset < $early_limit} {incr round} {
        delay_clock [get_pins "[$gate getName]/CLK"] [location_of $gate] early_clock_$delayed
        incr delayed
        set offset [expr {[mean_arrival $registers] - $mean}]
    }
    if {$offset != $before} {
        puts [format "post_cts: %s %s, %.1f ps from the mean, was %.1f" [$gate getName] \
            [[$gate getMaster] getName] $offset $before]
    }
}

# Registers outside the gates
foreach pin $core_pins {
    if {[get_full_name $pin] in $behind_gates} {
        continue
    }
    set before [expr {[get_property $pin arrival_max_rise] - $mean}]
    set offset $before
    for {set round 0} {$round < 2 && $offset < $early_limit} {incr round} {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        delay_clock $pin [location_of $inst] early_clock_$delayed
        incr delayed
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    }
    if {$offset != $before} {
        puts [format "post_cts: %s %.1f ps from the mean, was %.1f" [get_full_name $pin] $offset $before]
    }
}

repair_timing_helper
detailed_placement
