# ============================================================================
# pins.tcl : filter lane pin placement
# ============================================================================

# All pins lie on the east edge, in the band between the two bank rows,
# which faces the rebin. Lanes 2 and 3 are mirrored copies, so there the
# same pins face west. From north to south: the pair bus, the result bus,
# then configuration, clock, reset and scan. Each bus keeps its bit order.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro [$inst getMaster]
        break
    }
}
set height [expr {[$macro getHeight] / double($units)}]
set halo   [lindex $::env(MACRO_PLACE_HALO) 1]

set band_y0 [expr {[$core yMin] / double($units) + $height + $halo}]
set band_y1 [expr {[$core yMax] / double($units) - $height - $halo}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] {
            lappend names [get_name $port]
        }
    }
    return $names
}

set groups [list \
    [port_names {pair_valid pair_ready pair_data[*]}] \
    [port_names {result_valid result_ready result_data[*]}] \
    [port_names {cfg_valid cfg_target[*] cfg_index[*] cfg_data[*] clk rst_n scan_en scan_in[*] scan_out[*]}]]

# Each group gets a share of the band in proportion to its pins.
set total 0
foreach names $groups {
    incr total [llength $names]
}

set top $band_y1
foreach names $groups {
    set bottom [expr {$top - ($band_y1 - $band_y0) * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" $bottom $top]
    set top $bottom
}
