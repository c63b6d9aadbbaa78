# ============================================================================
# scan_swap.tcl : replace plain flops by scan flops
# ============================================================================

# Every rising-edge flop DFFHQNxN becomes SDFHxN of the same threshold
# flavour, with its scan enable on the scan_en port and its scan input left
# open until the chains are stitched after the first global placement. The
# masters differ in pins, so each flop is rebuilt under its own name.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
}

puts "Scan: $swapped flops replaced by scan flops"
