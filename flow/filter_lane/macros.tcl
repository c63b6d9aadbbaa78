# ============================================================================
# macros.tcl : filter lane memory placement
# ============================================================================

# Bank set A runs along the north edge and set B along the south edge, each
# as four mirrored pairs whose pin edges face a shared channel. The kernel
# and twiddle macros form a row of the same kind in the middle band, at the
# west end, away from the port edge. Pins of ASAP7 macros lie on the west
# edge, so a pair is MY on the left and R0 on the right.

set set_a_pattern   {g_set\\?\[0\\?\]}
set set_b_pattern   {g_set\\?\[1\\?\]}
set kernel_pattern  {kernel}
set twiddle_pattern {twiddle}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc macros_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set set_a    [macros_matching $set_a_pattern]
set set_b    [macros_matching $set_b_pattern]
set kernel   [macros_matching $kernel_pattern]
set twiddles [macros_matching $twiddle_pattern]

foreach {name group count} [list "set A" $set_a 8 "set B" $set_b 8 kernel $kernel 1 twiddle $twiddles 2] {
    if {[llength $group] != $count} {
        utl::error FLW 901 "found [llength $group] $name macros, expected $count"
    }
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

set master [[lindex $set_a 0] getMaster]
set width  [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]

# The four pairs fill the width: backs abut, so all spare width goes to
# the channels between facing pin edges.
set channel [expr {($core_x1 - $core_x0 - 8 * $width) / 4.0}]
set pitch   [expr {2 * $width + $channel}]

# ----------------------------------------------------------------------------
# Bank rows
# ----------------------------------------------------------------------------

foreach {banks y} [list $set_a [expr {$core_y1 - $height}] $set_b $core_y0] {
    for {set pair 0} {$pair < 4} {incr pair} {
        set x [expr {$core_x0 + $pair * $pitch}]
        place_at [lindex $banks [expr {2 * $pair}]]     $x $y MY
        place_at [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $width + $channel}] $y R0
    }
}

# ----------------------------------------------------------------------------
# Kernel and twiddle row
# ----------------------------------------------------------------------------

set band_y [expr {($core_y0 + $core_y1 - $height) / 2.0}]
set x $core_x0
place_at $kernel $x $band_y MY
set x [expr {$x + $width + $channel}]
place_at [lindex $twiddles 0] $x $band_y R0
set x [expr {$x + $width}]
place_at [lindex $twiddles 1] $x $band_y MY

puts "Placed [expr {[llength $set_a] + [llength $set_b] + 3}] macros, channel [format %.2f $channel] um"
