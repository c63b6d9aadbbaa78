# ============================================================================
# pins.tcl : place the top-level pins in their groups
# ============================================================================

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
lassign $plan_die die_x0 die_y0 die_x1 die_y1

# Ports of the patterns, each bus in descending bit order
proc group_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -decreasing -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    }
    return $names
}

# Pins of each group along its edge, from its first pin or about its centre
set placed {}
foreach {group spec} $plan_pin_groups {
    lassign $spec edge layer anchor step align patterns
    set ports [group_ports $patterns]
    set position $anchor
    if {$align eq "centre"} {
        set position [expr {$anchor - $step * ([llength $ports] - 1) / 2.0}]
    }
    foreach port $ports {
        switch $edge {
            west  { set location [list $die_x0 $position]; set size {0.3 0.024} }
            east  { set location [list $die_x1 $position]; set size {0.3 0.024} }
            south { set location [list $position $die_y0]; set size {0.024 0.3} }
            north { set location [list $position $die_y1]; set size {0.024 0.3} }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        lappend placed $port
        set position [expr {$position + $step}]
    }

    # On the north edge, the ECO revision keeps the output group in the
    # eastern third.
    if {$edge eq "north" && $position - $step < $die_x0 + 2 * ($die_x1 - $die_x0) / 3} {
        error "pins: the $group group leaves the eastern third of the north edge"
    }
}

# Every port of the design must be in a group
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $placed} {
        error "pins: port [$term getName] is in no pin group"
    }
}
puts "pins: [llength $placed] ports placed, the output group on the\
    [lindex [dict get $plan_pin_groups output] 0] edge"
