# ============================================================================
# partitions.tcl : place the lane and rebin partitions
# ============================================================================

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]

# Each partition of the plan, found by instance name and checked by cell
foreach {name place} $plan_partitions {
    lassign $place cell x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "partitions: the netlist has no instance $name"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        error "partitions: $name is a [[$inst getMaster] getName], not a $cell"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Every block instance must be in the plan
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $plan_partitions [$inst getName]]} {
        error "partitions: [$inst getName] is not in the floorplan"
    }
}
