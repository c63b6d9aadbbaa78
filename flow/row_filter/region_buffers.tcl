# ============================================================================
# region_buffers.tcl : buffers and inverters that the flow adds join regions
# ============================================================================
#
# The regions take their members when the floorplan is made. Port buffers,
# and the buffers that timing repair adds after that, join no region, and the
# legalizer keeps every cell that is not a member out of a region. In the
# base revision's layout of run 57, 186 of the 194 buffers at the output
# group's pins, 187 inverters after the output registers' QN and 82 hold
# buffers stood in a strip 9.4 um wide west of the output corner, so that
# each output path ran west out of the corner and back east to its pin, and
# the global route ended over the router's reserve on two gcell edges of
# that strip.
#
# Two rules, applied before each detailed placement of the top from the
# clock tree's repair on:
# - Each port of REGION_PORTS takes into the region REGION_PORT_REGION the
#   chain of buffers and inverters between the port and the first cell with
#   more than one load or a cell that is no buffer or inverter.
# - A tree of buffers and inverters whose driver and every load are members
#   of one region joins that region.
# Clock nets and cells already in a region are left as they are. A cell that
# joins lies outside its region, so it is moved to the nearest point inside,
# and the detailed placement that follows legalizes it there.

proc region_buffer_cell {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        return 0
    }
    regexp {^(BUF|INV|HB)} [$master getName]
}

proc region_free_buffer {inst} {
    expr {[region_buffer_cell $inst] && [$inst getRegion] eq "NULL"}
}

proc region_signal_net {net} {
    expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL"}
}

proc region_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc region_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Move a cell to the nearest point of the region's first box
proc region_pull_inside {inst region} {
    set box    [lindex [$region getBoundaries] 0]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    $inst setLocation $x $y
}

proc region_join {inst region} {
    $region addInst $inst
    region_pull_inside $inst $region
}

# The chain of free buffers and inverters at a port of a region
proc region_port_chain {bterm} {
    set chain {}
    set net [$bterm getNet]
    if {![region_signal_net $net]} {
        return {}
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        # Upstream from the port, through cells whose output net has one load
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads != 1 || ![region_free_buffer $inst]} {
                break
            }
            lappend chain $inst
            set net [region_input_net $inst]
            if {![region_signal_net $net] || [llength [$net getBTerms]]} {
                break
            }
        }
    } else {
        # Downstream from the port, while each net has one load
        while {1} {
            set loads [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}
            }]
            if {[llength $loads] != 1 || [llength [$net getBTerms]] > ($net eq [$bterm getNet])} {
                break
            }
            set inst [[lindex $loads 0] getInst]
            if {![region_free_buffer $inst]} {
                break
            }
            lappend chain $inst
            set net [region_output_net $inst]
            if {![region_signal_net $net]} {
                break
            }
        }
    }
    return $chain
}

# The free buffer tree that a net drives, and the loads at its leaves
proc region_buffer_tree {net} {
    set tree   {}
    set leaves {}
    set nets   [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} {
            lappend leaves PORT
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[region_free_buffer $inst]} {
                set out [region_output_net $inst]
                if {$inst in $tree || ![region_signal_net $out]} {
                    lappend leaves $inst
                    continue
                }
                lappend tree $inst
                lappend nets $out
            } else {
                lappend leaves $inst
            }
        }
    }
    list $tree $leaves
}

proc adopt_region_buffers {} {
    set block   [ord::get_db_block]
    set regions [$block getRegions]
    set joined  0

    # Port chains
    set target [$block findRegion $::env(REGION_PORT_REGION)]
    if {$target eq "NULL"} {
        error "region_buffers: no region $::env(REGION_PORT_REGION)"
    }
    foreach pattern $::env(REGION_PORTS) {
        foreach port [get_ports -quiet $pattern] {
            foreach inst [region_port_chain [$block findBTerm [get_name $port]]] {
                region_join $inst $target
                incr joined
            }
        }
    }

    # Trees between members of one region, until none is left
    set found 1
    while {$found} {
        set found 0
        foreach region $regions {
            foreach member [$region getRegionInsts] {
                if {[region_buffer_cell $member]} {
                    continue
                }
                foreach iterm [$member getITerms] {
                    if {![$iterm isOutputSignal] || ![region_signal_net [$iterm getNet]]} {
                        continue
                    }
                    lassign [region_buffer_tree [$iterm getNet]] tree leaves
                    if {![llength $tree]} {
                        continue
                    }
                    set inside 1
                    foreach leaf $leaves {
                        if {$leaf eq "PORT" || [$leaf getRegion] ne $region} {
                            set inside 0
                            break
                        }
                    }
                    if {$inside} {
                        foreach inst $tree {
                            region_join $inst $region
                            incr joined
                        }
                        set found 1
                    }
                }
            }
        }
    }
    puts "region_buffers: $joined buffers and inverters joined their regions"
    return $joined
}

# Every later detailed placement of this session takes them in first.
if {[info commands ::region_detailed_placement] eq ""} {
    rename ::detailed_placement ::region_detailed_placement
    proc ::detailed_placement {args} {
        adopt_region_buffers
        ::region_detailed_placement {*}$args
    }
}
