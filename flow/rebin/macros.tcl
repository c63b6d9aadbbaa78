# ============================================================================
# macros.tcl : rebin memory placement
# ============================================================================

# The row banks stand on the west side, where ingest enters, and the
# filtered-line window on the east side, where the output leaves. Each
# group is a mirrored pair of columns whose pin edges face a shared channel,
# with the outer column flush with the core edge. The offset table stands
# between them, its pins towards the row banks, whose forward interpolator
# has priority on it. Columns are spread over the full height so that the
# lane buses can cross them between the macros.

set row_bank_pattern     {row_banks}
set line_window_pattern  {line_window}
set offset_table_pattern {offset_table}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Rows narrower than this beside a macro get no tap cell.
set channel 14.04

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

proc size_of {inst} {
    set master [$inst getMaster]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
}

# A mirrored pair of columns from x, spread from the bottom to the top of
# the core: MY on the left, R0 on the right.
proc place_column_pair {macros x y0 y1 channel} {
    lassign [size_of [lindex $macros 0]] width height
    set rows [expr {[llength $macros] / 2}]
    set gap [expr {($y1 - $y0 - $rows * $height) / ($rows - 1)}]
    if {$gap < 0} {
        utl::error FLW 903 "a column of $rows macros needs [expr {$rows * $height}] um, the core is [expr {$y1 - $y0}] um tall"
    }
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$y0 + $row * ($height + $gap)}]
        place_at [lindex $macros [expr {2 * $row}]]     $x $y MY
        place_at [lindex $macros [expr {2 * $row + 1}]] [expr {$x + $width + $channel}] $y R0
    }
}

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set row_banks    [macros_matching $row_bank_pattern]
set line_window  [macros_matching $line_window_pattern]
set offset_table [macros_matching $offset_table_pattern]

foreach {name group count} [list "row bank" $row_banks 16 "line window" $line_window 8 "offset table" $offset_table 1] {
    if {[llength $group] != $count} {
        utl::error FLW 902 "found [llength $group] $name macros, expected $count"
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

lassign [size_of [lindex $row_banks 0]] bank_width bank_height
lassign [size_of [lindex $line_window 0]] line_width line_height

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place_column_pair $row_banks $core_x0 $core_y0 $core_y1 $channel

set line_x [expr {$core_x1 - 2 * $line_width - $channel}]
place_column_pair $line_window $line_x $core_y0 $core_y1 $channel

set table_x [expr {$core_x0 + 2 * $bank_width + 2 * $channel}]
set table_y [expr {($core_y0 + $core_y1 - $line_height) / 2.0}]
place_at $offset_table $table_x $table_y R0

puts "Placed [expr {[llength $row_banks] + [llength $line_window] + 1}] macros"
