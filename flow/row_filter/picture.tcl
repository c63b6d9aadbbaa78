# ============================================================================
# picture.tcl : layout picture of the top level from its DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are drawn only at a quarter of a micron to the pixel or finer.
# Supply nets and tap cells are left out, and on a placed layout the layers
# too, so that the picture shows the partitions, the top's own cells, the
# output regions and the pins. A routed layout keeps its signal wires.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" || (!$routed && [$layer getType] eq "ROUTING")} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Instances/Physical/* false} -display_option {Misc/Regions true}

save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
