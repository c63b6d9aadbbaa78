# ============================================================================
# eco.tcl : timing repair on the routed database, extracted wires
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/tools/pnr_procs.tcl

read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/common/repair_settings.tcl

# The constraints are read once the wires are extracted, so that the port
# budgets count from the mean clock arrival of the routed tree.
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off read the lane's setup and hold within 3 ps of this extraction,
# so 5 ps are kept in hand. A level can keep more (ROUTED_SETUP_MARGIN).
set routed_setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 5}]
remove_fillers
repair_routed $routed_setup_margin 5

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Sign-off asks for a buffer between every switching port and the logic.
# Every repair keeps the buffers that placement put at the ports
# (repair_settings.tcl); a port that has none all the same, which the
# rebin's repairs left at 12 ports before they kept them, gets a buffer at
# its pin here.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc pin_centre {port} {
    set box [$port getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set bare {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set facing [expr {[$port getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq $facing && ![is_buffer [$iterm getInst]]} {
            lappend bare $port
            break
        }
    }
}
foreach port $bare {
    puts "Buffer at port [$port getName]"
    set net [$port getNet]
    lassign [pin_centre $port] x y
    global_route -start_incremental
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$net getName]] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name port_buffer -net_name port_buffer
    detailed_placement
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
}
if {[llength $bare]} {
    detailed_route
}

# ----------------------------------------------------------------------------
# Port registers far from their pins
# ----------------------------------------------------------------------------

# A port register can stand next to the logic it serves, far from its pin:
# one of the rebin's was placed 320 um from its lane's pin and missed by
# 0.1 ps, which the repair could not mend. A port register on a path that
# still misses is moved a fifth of the way towards its pin, where both of
# its paths met, and its nets are routed again. It then takes its clock
# from the leaf buffer nearest to it: one moved 59 um from its leaf came out
# at 66 ps of clock slew at the typical corner, over the limit of 60 ps.
source $::env(PROJECT_DIR)/flow/common/clock_leaves.tcl
set leaves [clock_leaf_buffers $block]
extract_for_timing
set moved {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0 -corner slow] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set port  [$block findBTerm [get_full_name $start]]
    set pin   $end
    if {$port eq "NULL"} {
        set port [$block findBTerm [get_full_name $end]]
        set pin  $start
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$port eq "NULL" || $inst eq "NULL" || $name in $moved} {
        continue
    }
    lassign [pin_centre $port] pin_x pin_y
    lassign [$inst getLocation] x y
    lappend moved $name
    puts "Moved $name towards [$port getName]"

    global_route -start_incremental
    $inst setLocation [expr {int($x + 0.2 * ($pin_x - $x))}] [expr {int($y + 0.2 * ($pin_y - $y))}]
    $inst setPlacementStatus PLACED
    detailed_placement
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    set leaf [[$clock_net getFirstOutput] getInst]
    lassign [$inst getLocation] x y
    set nearest [nearest_leaf $leaves $x $y]
    if {$leaf in $leaves && $nearest ne $leaf} {
        if {[$clock_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$clock_net getWire]
        }
        $clock_pin disconnect
        $clock_pin connect [[$nearest findITerm Y] getNet]
        puts "Clock of $name from [$nearest getName]"
    }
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
}

if {[llength $moved] || [llength $bare]} {
    repair_routed $routed_setup_margin 5
}

# ----------------------------------------------------------------------------
# Fillers and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_ODB)
write_sdc -no_timestamp $::env(ECO_SDC)
