# ============================================================================
# report_clock.tcl : laypnr clock arrivals at registers and memories
# ============================================================================

# Procs for the clock report after the tree. Arrivals are the midpoint of
# early and late at a rising edge, as the port budgets count them.

proc clock_pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Registers that launch to an output or capture from an input, scan_en aside
proc port_register_pins {} {
    set found {}
    foreach port [get_ports * -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {clk scan_en}} {
            continue
        }
        foreach pin [get_fanout -from $port -endpoints_only] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} {
                continue
            }
            dict set found [get_full_name $cell] $name
        }
    }
    foreach port [get_ports * -filter "direction == output"] {
        foreach pin [get_fanin -to $port -startpoints_only] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_full_name $pin] eq [get_full_name $port]} {
                continue
            }
            if {[llength [get_ports -quiet [get_full_name $pin]]]} {
                continue
            }
            dict set found [get_full_name $cell] [get_full_name $port]
        }
    }
    return $found
}

proc report_clock_arrivals {corners file} {
    set out [open $file w]
    set registers [register_clock_pins]
    set ports [port_register_pins]
    foreach corner $corners {
        set times {}
        foreach pin $registers {
            set time [clock_pin_arrival $pin $corner]
            if {$time ne ""} {
                dict set times [get_full_name [get_cells -of_objects $pin]] $time
            }
        }
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $out [format "%-6s registers %5d  arrival min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
            $corner [llength $values] $low $mean $high [expr {$high - $low}]]

        # Port registers against the mean
        set worst 0.0
        set offsets {}
        dict for {cell port} $ports {
            if {![dict exists $times $cell]} {
                continue
            }
            set offset [expr {[dict get $times $cell] - $mean}]
            lappend offsets [list $offset $cell $port]
            set worst [expr {max($worst, abs($offset))}]
        }
        puts $out [format "%-6s port registers %d, largest offset from the mean %.1f ps" $corner [llength $offsets] $worst]
        foreach entry [lrange [lsort -real -index 0 $offsets] 0 4] {
            puts $out [format "         %7.1f  %s (%s)" {*}$entry]
        }
        foreach entry [lrange [lsort -real -decreasing -index 0 $offsets] 0 4] {
            puts $out [format "         %7.1f  %s (%s)" {*}$entry]
        }

        # Memories against the mean
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set time [clock_pin_arrival [get_pins [$inst getName]/clk] $corner]
            if {$time ne ""} {
                puts $out [format "         %7.1f  memory %s" [expr {$time - $mean}] [$inst getName]]
            }
        }
    }
    close $out
}
