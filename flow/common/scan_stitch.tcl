# ============================================================================
# scan_stitch.tcl : stitch scan chains by placement
# ============================================================================

# The scan flops are shared out over SCAN_CHAINS horizontal bands of equal
# count, and each band is walked row by row, east to west and back, so that
# a chain runs between neighbours. Chain i starts at scan_in[i] and ends at
# scan_out[i]. SDFH has only QN, so every link inverts. A chain never ends
# on the first stage of a synchronizer.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set chains      $::env(SCAN_CHAINS)
set row_height  [expr {2.16 * $units}]
set first_stage {*sync*stage1*}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Scan flops by place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[centre $inst] $inst]
    }
}
set flops [lsort -integer -decreasing -index 1 $flops]
set count [llength $flops]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]

    # Rows of the band, each walked the other way from the one before
    set rows {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop x y inst
        dict lappend rows [expr {$y / int($row_height)}] [list $x $inst]
    }
    set order {}
    set east_to_west 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set members [lsort -integer -index 0 [dict get $rows $row]]
        if {$east_to_west} {
            set members [lreverse $members]
        }
        foreach member $members {
            lappend order [lindex $member 1]
        }
        set east_to_west [expr {!$east_to_west}]
    }

    # Keep a synchronizer's first stage off the end of the chain
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $first_stage [[lindex $order $end] getName]]} {
        incr end -1
    }
    if {$end < [llength $order] - 1} {
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
    }
    puts "Scan: chain $chain has [llength $order] flops"
}
