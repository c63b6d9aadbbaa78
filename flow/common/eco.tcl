# ============================================================================
# eco.tcl : timing repair on the routed database, extracted wires
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The constraints are read once the wires are extracted, so that the port
# budgets count from the mean clock arrival of the routed tree.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off read the lane's setup and hold within 3 ps of this extraction,
# so 5 ps are kept in hand.
set repair_args [list -setup_margin 5 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]]
remove_fillers
repair_routed_timing {*}$repair_args

# ----------------------------------------------------------------------------
# Input registers far from their ports
# ----------------------------------------------------------------------------

# A port register can stand next to the logic it feeds, far from its pin:
# one of the rebin's was placed 320 um from its lane's pin and missed by
# 0.1 ps, which the repair could not mend. Such a register is moved a
# fifth of the way towards its pin, where both its paths met, and its nets
# are routed again.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set block [ord::get_db_block]
set moved {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0 -corner slow] {
    set start [get_full_name [get_property $path startpoint]]
    set name  [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    set port  [$block findBTerm $start]
    set inst  [$block findInst $name]
    if {$port eq "NULL" || $inst eq "NULL" || $name in $moved} {
        continue
    }
    set pin [$port getBBox]
    lassign [$inst getLocation] x y
    set x [expr {int($x + 0.2 * (([$pin xMin] + [$pin xMax]) / 2 - $x))}]
    set y [expr {int($y + 0.2 * (([$pin yMin] + [$pin yMax]) / 2 - $y))}]
    lappend moved $name
    puts "Moved $name towards $start"

    global_route -start_incremental
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    detailed_placement
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}
if {[llength $moved]} {
    detailed_route
    repair_routed_timing {*}$repair_args
}

# ----------------------------------------------------------------------------
# Fillers and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_ODB)
write_sdc -no_timestamp $::env(ECO_SDC)
