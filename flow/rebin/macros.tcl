# ============================================================================
# macros.tcl : rebin memory placement
# ============================================================================

# The row banks stand on the west side, where ingest enters, and the
# filtered-line window on the east side, where the output leaves, each
# group in two columns with a tap channel between them and the outer
# column flush with the core edge. Both columns of a group face east (row
# banks, MY) or west (line window, R0), so that the inner column's pins
# face the logic that uses them and only the outer column's signals cross
# the inner column on M6. With the pins of both columns in the shared
# channel, every signal of the inner row banks crossed them too, and the
# global route overflowed by over 400 tracks there. The offset table
# stands between the groups at the north end, its pins towards the row
# banks, whose forward interpolator has priority on it. In the middle of the
# height it split the logic where ingest, output and both lane pairs cross,
# and a trial route after placement overflowed by 936 tracks against 100.
# Columns are spread over the full height so that the lane buses can cross
# them between the macros.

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

# A column of macros at x, spread from the bottom to the top of the core
proc place_column {macros x y0 y1 orientation} {
    lassign [size_of [lindex $macros 0]] width height
    set rows [llength $macros]
    set gap [expr {($y1 - $y0 - $rows * $height) / ($rows - 1)}]
    if {$gap < 0} {
        utl::error FLW 903 "a column of $rows macros needs [expr {$rows * $height}] um, the core is [expr {$y1 - $y0}] um tall"
    }
    for {set row 0} {$row < $rows} {incr row} {
        place_at [lindex $macros $row] $x [expr {$y0 + $row * ($height + $gap)}] $orientation
    }
}

# Even members of a group go to one column and odd ones to the other
proc every_other {macros first} {
    set column {}
    for {set index $first} {$index < [llength $macros]} {incr index 2} {
        lappend column [lindex $macros $index]
    }
    return $column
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

set inner_x [expr {$core_x0 + $bank_width + $channel}]
place_column [every_other $row_banks 0] $core_x0 $core_y0 $core_y1 MY
place_column [every_other $row_banks 1] $inner_x $core_y0 $core_y1 MY

set outer_x [expr {$core_x1 - $line_width}]
set inner_x [expr {$outer_x - $channel - $line_width}]
place_column [every_other $line_window 1] $outer_x $core_y0 $core_y1 R0
place_column [every_other $line_window 0] $inner_x $core_y0 $core_y1 R0

set table_x [expr {$core_x0 + 2 * $bank_width + 2 * $channel}]
set table_y [expr {$core_y1 - $line_height}]
place_at $offset_table $table_x $table_y R0

puts "Placed [expr {[llength $row_banks] + [llength $line_window] + 1}] macros"

# ----------------------------------------------------------------------------
# Port register regions
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/rebin/regions.tcl
