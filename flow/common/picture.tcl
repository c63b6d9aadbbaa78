# ============================================================================
# picture.tcl : layout picture of a partition from its DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells are drawn only at a quarter of a micron to the pixel or finer.
# Supply nets are left out, and on a placed layout the layers too, so that
# the picture shows the macros, the placement and the pins. A routed
# layout keeps its signal wires.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" || (!$routed && [$layer getType] eq "ROUTING")} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}

save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
