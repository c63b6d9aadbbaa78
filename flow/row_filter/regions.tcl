# ============================================================================
# regions.tcl : output stage and port reset gates by region
# ============================================================================

source $::env(FLOORPLAN_PLAN)

# The output register, its clock gates, the out_ready fan-out, the FIFO's
# read side and the out_valid reset copy stand in a square at the north-east
# corner, so that out_ready stays short in both pin plans and the ECO
# revision's 65% budget can be met. The FIFO entries stand in a band under it
# along the east edge, which keeps the read multiplexer short. The write side
# is a plain register transfer.
set corner_density 0.40
set fifo_density   0.45
set fifo_width     30.0

# The in_ready reset copy stands in a square against the west edge, centred
# on the in_ready pin.
set gate_side 5.4

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign $plan_core core_x0 core_y0 core_x1 core_y1

# Instances of the patterns that no earlier region took, and their area
proc region_members {block patterns taken} {
    set micron  [$block getDbUnitsPerMicron]
    set members {}
    set area    0.0
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst in $taken || $inst in $members} {
                continue
            }
            set master [$inst getMaster]
            lappend members $inst
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
        }
    }
    if {![llength $members]} {
        error "regions: no cell matches $patterns"
    }
    list $members $area
}

# Logic that feeds a stage's registers alone belongs with them. Synthesis
# leaves the registers' synchronous reset gates without their module's name,
# so the name patterns miss them, and the placer then put 136 of them, with
# about 300 buffers, just outside the output stage's region, in the mouth of
# the channel between the two east lanes, where the stage's 192-bit bus
# turns into that channel: its global route ended 101 tracks over the
# router's reserve there, three gcell edges over their free tracks. A
# combinational cell joins the region when each input that it drives is a
# member's, through up to two levels.
proc exclusive_fan_in {block members taken {starts {}}} {
    set micron [$block getDbUnitsPerMicron]
    set joined {}
    set area   0.0
    set set    [dict create]
    foreach inst $members {
        dict set set $inst 1
    }
    set front [expr {[llength $starts] ? $starts : $members}]
    for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm isClocked]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set cell [$driver getInst]
                set master [$cell getMaster]
                if {[dict exists $set $cell] || $cell in $taken || [$master isBlock] || [$master isSequential]
                    || [$master getType] ne "CORE"} {
                    continue
                }
                set only 1
                foreach load [$net getITerms] {
                    if {$load ne $driver && ![dict exists $set [$load getInst]]} {
                        set only 0
                        break
                    }
                }
                if {!$only || [llength [$net getBTerms]]} {
                    continue
                }
                dict set set $cell 1
                lappend joined $cell
                lappend next $cell
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
            }
        }
        set front $next
    }
    list $joined $area
}

proc make_region {block name members x0 y0 x1 y1} {
    set micron [$block getDbUnitsPerMicron]
    set box [lmap value [list $x0 $y0 $x1 $y1] step {54 270 54 270} {
        expr {int(round($value * $micron / $step)) * $step}
    }]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "regions: %s holds %d cells in %.2f x %.2f um at (%.2f, %.2f)" $name [llength $members] \
        [expr {([lindex $box 2] - [lindex $box 0]) / double($micron)}] \
        [expr {([lindex $box 3] - [lindex $box 1]) / double($micron)}] \
        [expr {[lindex $box 0] / double($micron)}] [expr {[lindex $box 1] / double($micron)}]]
}

# ----------------------------------------------------------------------------
# Output stage
# ----------------------------------------------------------------------------

# Corner square
lassign [region_members $block $::env(OUTPUT_REGISTER_CELLS) {}] corner corner_area
set side [expr {sqrt($corner_area / $corner_density)}]
set corner_y0 [expr {$core_y1 - $side}]
make_region $block output_corner $corner [expr {$core_x1 - $side}] $corner_y0 $core_x1 $core_y1

# FIFO band under it, with the read multiplexer: the logic that feeds the
# output register's data inputs alone
lassign [region_members $block $::env(OUTPUT_FIFO_CELLS) $corner] fifo fifo_area
set registers [lmap inst $corner {
    expr {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
lassign [exclusive_fan_in $block $corner $fifo $registers] fan_in fan_in_area
puts "regions: output_fifo takes [llength $fan_in] cells that feed the output register alone"
lappend fifo {*}$fan_in
set fifo_area [expr {$fifo_area + $fan_in_area}]
set height [expr {$fifo_area / $fifo_density / $fifo_width}]
make_region $block output_fifo $fifo [expr {$core_x1 - $fifo_width}] [expr {$corner_y0 - $height}] \
    $core_x1 $corner_y0

# ----------------------------------------------------------------------------
# Pipeline stages beside the rebin's stream pins
# ----------------------------------------------------------------------------

# The rebin's stream ports carry a whole cycle inside it, so the top's stage
# on each side stands in the channel next to the rebin, level with the pins
# of its bus, and the long run through the lane channel lies between the
# top's own two stages.
proc channel_beside_pins {block partitions partition pattern halo} {
    set micron [$block getDbUnitsPerMicron]
    set db [$block getDataBase]

    # Pins and edges from the plan, since the partitions are placed later
    set boxes {}
    dict for {name place} $partitions {
        lassign $place cell x y orient
        set master [$db findMaster $cell]
        dict set boxes $name [list $x $y [expr {$x + [$master getWidth] / double($micron)}] \
            [expr {$y + [$master getHeight] / double($micron)}]]
    }
    lassign [dict get $partitions $partition] cell x y orient
    lassign [dict get $boxes $partition] x0 y0 x1 y1
    set pins {}
    foreach mterm [[$db findMaster $cell] getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        set box [$mterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        if {$orient eq "MY"} {
            set px [expr {$x1 - $x0 - $px}]
        }
        lappend pins [list [expr {$x + $px}] [expr {$y + $py}]]
    }
    if {![llength $pins]} {
        error "regions: $partition has no pin $pattern"
    }
    set ys [lmap pin $pins {lindex $pin 1}]
    set east [expr {[lindex $pins 0 0] > ($x0 + $x1) / 2}]

    # The facing edge of the nearest partition on the pins' side
    set near [expr {$east ? inf : -inf}]
    dict for {name box} $boxes {
        lassign $box ox0 oy0 ox1 oy1
        if {$east && $ox0 >= $x1} {
            set near [expr {min($near, $ox0)}]
        } elseif {!$east && $ox1 <= $x0} {
            set near [expr {max($near, $ox1)}]
        }
    }
    if {$east} {
        list [expr {$x1 + $halo}] [tcl::mathfunc::min {*}$ys] [expr {$near - $halo}] [tcl::mathfunc::max {*}$ys]
    } else {
        list [expr {$near + $halo}] [tcl::mathfunc::min {*}$ys] [expr {$x0 - $halo}] [tcl::mathfunc::max {*}$ys]
    }
}

set taken [concat $corner $fifo]
foreach {name cells pattern} [list \
    ingest_stage $::env(REBIN_INGEST_CELLS) ingest_data* \
    output_stage $::env(REBIN_OUTPUT_CELLS) output_data*] {
    lassign [region_members $block $cells $taken] members
    lassign [exclusive_fan_in $block $members $taken] fan_in
    puts "regions: $name takes [llength $fan_in] cells that feed its registers alone"
    lappend members {*}$fan_in
    make_region $block $name $members {*}[channel_beside_pins $block $plan_partitions u_rebin $pattern $plan_halo]
    lappend taken {*}$members
}

# ----------------------------------------------------------------------------
# in_ready reset gate
# ----------------------------------------------------------------------------

set pin [$block findBTerm in_ready]
if {$pin eq "NULL" || ![llength [$pin getBPins]]} {
    error "regions: in_ready has no placed pin"
}
set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0 / $micron}]
lassign [region_members $block $::env(INGEST_GATE_CELLS) $taken] gate
make_region $block ingest_gate $gate $core_x0 [expr {$pin_y - $gate_side / 2}] \
    [expr {$core_x0 + $gate_side}] [expr {$pin_y + $gate_side / 2}]
