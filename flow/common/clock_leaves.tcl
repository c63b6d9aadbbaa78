# ============================================================================
# clock_leaves.tcl : leaf buffers of the ungated clock tree
# ============================================================================

# Leaf buffers of the tree that the clock port reaches through buffers
# alone, not through a clock gate or an odd number of inverters
proc clock_leaf_buffers {block} {
    set leaves {}
    set queue [list [list [$block findNet clk] "" 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net driver inverted
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $name]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next $inst [expr {$inverted ^ [string match *INV* $name]}]]
                }
            } elseif {[string match SDF* $name]} {
                incr registers
            }
        }
        if {$registers && !$inverted && $driver ne ""} {
            lappend leaves $driver
        }
    }
    return $leaves
}

# Leaf buffer nearest to a point, in database units
proc nearest_leaf {leaves x y} {
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}
