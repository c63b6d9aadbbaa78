# ============================================================================
# partition_constraints.tcl : a level's SDC read under its instance
# ============================================================================

# A level's SDC runs in an interpreter of its own, whose object queries
# answer with {kind name} pairs from the linked design and whose commands
# fall into three groups:
#
#   taken     exceptions and case analysis, re-rooted under the instance
#   compared  clock uncertainty and derates, which hold for the whole flat
#             design, so a partition's must equal the top's
#   left      clocks, port budgets, drivers and loads, which the top's tree
#             and the real paths across the boundary replace
#
# A command in none of the groups stops the run, so that a new kind of
# constraint is never dropped unseen.

namespace eval level_sdc {
    variable taken    {set_multicycle_path set_false_path set_max_delay set_min_delay set_case_analysis set_disable_timing}
    variable compared {set_clock_uncertainty set_timing_derate}
    variable left     {create_clock set_propagated_clock set_input_delay set_output_delay set_driving_cell
                       set_input_transition set_load}
    variable queries  {get_ports port get_pins pin get_cells cell get_nets net get_clocks clock get_lib_cells lib_cell}
}

# ----------------------------------------------------------------------------
# Object queries
# ----------------------------------------------------------------------------

# A partition's port is the pin of the same name on its instance.
proc level_sdc::query {instance kind args} {
    set quiet    0
    set patterns {}
    foreach arg $args {
        if {$arg eq "-quiet"} {
            set quiet 1
        } elseif {[string match -* $arg]} {
            error "option $arg of a $kind query is not supported"
        } else {
            lappend patterns {*}$arg
        }
    }
    set prefix [expr {$instance eq "" ? "" : "$instance/"}]
    set found {}
    foreach pattern $patterns {
        switch $kind {
            port     { set objects [expr {$instance eq "" ? [get_ports -quiet $pattern] : [get_pins -quiet $prefix$pattern]}] }
            pin      { set objects [get_pins -quiet $prefix$pattern] }
            cell     { set objects [get_cells -quiet $prefix$pattern] }
            net      { set objects [get_nets -quiet $prefix$pattern] }
            clock    { set objects [get_clocks -quiet $pattern] }
            lib_cell { set objects [get_lib_cells -quiet $pattern] }
        }
        if {[llength $objects] == 0 && !$quiet} {
            error "$kind $pattern matches nothing under [expr {$instance eq "" ? "the top" : $instance}]"
        }
        foreach object $objects {
            set name [expr {$kind in {clock lib_cell} ? [get_name $object] : [get_full_name $object]}]
            lappend found [list $kind $name]
        }
    }
    return $found
}

# The top's registers, as cells of the linked design. A partition's query
# would have to be re-rooted under its instance, which no partition needs.
proc level_sdc::registers {instance args} {
    if {$instance ne ""} {
        error "all_registers under $instance is not supported"
    }
    set options {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set arg [lindex $args $index]
        if {$arg in {-clock -rise_clock -fall_clock}} {
            # Clocks by name, or as the pairs that get_clocks returns
            set names {}
            foreach item [lindex $args [incr index]] {
                if {[llength $item] == 1} {
                    lappend names $item
                } elseif {[llength $item] == 2 && [lindex $item 0] eq "clock"} {
                    lappend names [lindex $item 1]
                } else {
                    error "$arg takes clocks, not $item"
                }
            }
            lappend options $arg [get_clocks $names]
        } elseif {$arg in {-edge_triggered -level_sensitive}} {
            lappend options $arg
        } else {
            error "option $arg of all_registers is not supported"
        }
    }
    set found [lmap cell [all_registers {*}$options] {list cell [get_full_name $cell]}]
    if {![llength $found]} {
        error "all_registers $args matches nothing under the top"
    }
    return $found
}

proc level_sdc::everything {kind} {
    if {$kind eq "clock"} {
        return [lmap clock [all_clocks] {list clock [get_name $clock]}]
    }
    return [list [list $kind *]]
}

# The pairs back into objects of the linked design
proc level_sdc::objects {pairs} {
    set objects {}
    foreach pair $pairs {
        lassign $pair kind name
        switch $kind {
            port - pin { lappend objects {*}[get_pins $name] }
            cell       { lappend objects {*}[get_cells $name] }
            net        { lappend objects {*}[get_nets $name] }
            default    { error "a $kind ($name) can't be re-rooted under an instance" }
        }
    }
    return $objects
}

# ----------------------------------------------------------------------------
# Exceptions and case analysis, re-rooted
# ----------------------------------------------------------------------------

# A partition port is a startpoint or endpoint only in the partition's own
# run. Flat it is a hierarchical pin inside the path, so -from and -to on
# ports become -through, the first and the last of the path. An exception
# named this way ranks below a top-level one given -from or -to on pins,
# so where both match, the top's wins.
proc level_sdc::take {instance command args} {
    if {$command eq "set_case_analysis"} {
        lassign $args value pairs
        set_case_analysis $value [objects $pairs]
        return
    }
    if {$command eq "set_disable_timing"} {
        set options [lrange $args 0 end-1]
        set pairs   [lindex $args end]
        if {[lsearch -index 0 $pairs port] >= 0} {
            error "set_disable_timing on a port of $instance can't be re-rooted"
        }
        set_disable_timing {*}$options [objects $pairs]
        return
    }

    set flags  {}
    set starts {}
    set throughs {}
    set ends   {}
    set value  {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set arg [lindex $args $index]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $arg -> edge side]} {
            set pairs [lindex $args [incr index]]
            set kinds [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
            if {"clock" in $kinds || "lib_cell" in $kinds} {
                error "$command $arg on a clock reaches beyond $instance"
            }
            if {"port" in $kinds && [llength $kinds] > 1} {
                error "$command $arg mixes ports of $instance with other objects"
            }
            set objects [objects $pairs]
            if {$side eq "through" || $kinds eq "port"} {
                set option -${edge}through
                if {$side eq "from"} {
                    set starts [linsert $starts 0 $option $objects]
                } elseif {$side eq "to"} {
                    lappend ends $option $objects
                } else {
                    lappend throughs $option $objects
                }
            } else {
                lappend flags -$edge$side $objects
            }
        } elseif {$arg eq "-comment"} {
            lappend flags $arg [lindex $args [incr index]]
        } elseif {[string match -* $arg]} {
            lappend flags $arg
        } else {
            lappend value $arg
        }
    }
    $command {*}$flags {*}$starts {*}$throughs {*}$ends {*}$value
}

# ----------------------------------------------------------------------------
# Uncertainty and derates, as settings of the whole design
# ----------------------------------------------------------------------------

# Returns {key value ...}, one key a clock or derated object and edge.
proc level_sdc::settings {command args} {
    set options {}
    set numbers {}
    set pairs   {}
    foreach arg $args {
        if {[string match -* $arg]} {
            lappend options $arg
        } elseif {[string is double -strict $arg]} {
            lappend numbers $arg
        } else {
            lappend pairs {*}$arg
        }
    }
    if {[llength $numbers] != 1} {
        error "$command $args: no single value"
    }
    set value [lindex $numbers 0]
    if {[lsearch -regexp $options {^-(rise_|fall_)?(from|to)$}] >= 0} {
        error "$command between two clocks is not compared"
    }
    set edges [lmap option $options {
        expr {$option in {-rise -fall -clock -data} ? $option : [continue]}
    }]

    set result {}
    if {$command eq "set_clock_uncertainty"} {
        set checks [lmap check {setup hold} {expr {"-$check" in $options ? $check : [continue]}}]
        if {![llength $checks]} {
            set checks {setup hold}
        }
        foreach check $checks {
            foreach pair $pairs {
                lappend result [list uncertainty $check {*}$edges $pair] $value
            }
        }
        return $result
    }

    set sides [lmap side {early late} {expr {"-$side" in $options ? $side : [continue]}}]
    set types [lmap type {cell_delay net_delay cell_check} {expr {"-$type" in $options ? $type : [continue]}}]
    if {![llength $types]} {
        set types {cell_delay net_delay}
    }
    if {![llength $pairs]} {
        set pairs {{design *}}
    }
    foreach pair $pairs {
        if {[lindex $pair 0] ni {design lib_cell}} {
            error "derate on $pair: only design and library cell derates are compared"
        }
        foreach side $sides {
            foreach type $types {
                lappend result [list derate $side $type {*}$edges $pair] $value
            }
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# One level's SDC
# ----------------------------------------------------------------------------

# With instance empty the top's own SDC is read for its settings alone, and
# nothing is applied. Returns {taken N left N settings {key value ...}}.
proc level_sdc::run {sdc instance} {
    variable taken
    variable compared
    variable left
    variable queries
    variable result [dict create taken 0 left 0 settings {}]

    set level [interp create]
    foreach {command kind} $queries {
        $level alias $command level_sdc::query $instance $kind
    }
    foreach {command kind} {all_inputs input all_outputs output all_clocks clock} {
        $level alias $command level_sdc::everything $kind
    }
    $level alias all_registers level_sdc::registers $instance
    foreach command [concat $taken $compared $left] {
        $level alias $command level_sdc::command $instance $command
    }

    # The budgets of a partition are left, so its reference clock edge is
    # only named.
    $level alias at_mean_arrival level_sdc::at_mean_arrival

    # The helper that the SDC sources holds only at_mean_arrival and its
    # kin, which stand in the interpreter already.
    $level alias source level_sdc::source_helper
    foreach command {mean_clock_arrival exit} {
        $level alias $command level_sdc::refuse $command
    }

    # A bus index left unbraced (in_data[*]) runs as a command, which the
    # timer answers with the index itself.
    $level alias unknown level_sdc::bus_index

    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set status [catch {$level eval $text} message]
    interp delete $level
    if {$status} {
        error "$sdc under [expr {$instance eq "" ? "the top" : $instance}]: $message"
    }
    return $result
}

proc level_sdc::command {instance command args} {
    variable taken
    variable compared
    variable result
    if {$command in $compared} {
        dict set result settings [dict merge [dict get $result settings] [settings $command {*}$args]]
    } elseif {$command in $taken} {
        if {$instance ne ""} {
            take $instance $command {*}$args
            dict incr result taken
        }
    } else {
        if {$command eq "create_clock"} {
            set index [lsearch -exact $args -name]
            if {$index < 0} {
                error "create_clock without -name is not supported"
            }
            set name [lindex $args $index+1]
            if {[llength [get_clocks -quiet $name]] == 0} {
                error "clock $name has no top clock of the same name"
            }
        }
        dict incr result left
    }
}

proc level_sdc::at_mean_arrival {clock} {
    return [list -clock $clock]
}

proc level_sdc::source_helper {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
        error "source $file is not supported"
    }
}

proc level_sdc::bus_index {args} {
    if {[llength $args] == 1 && [regexp {^(\*|\d+)$} [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
    }
    error "invalid command name \"[lindex $args 0]\""
}

proc level_sdc::refuse {command args} {
    error "$command is not supported"
}

# Every setting of a partition must be the top's, value for value.
proc level_sdc::compare {top partition label} {
    dict for {key value} $partition {
        if {![dict exists $top $key]} {
            error "$label sets $key to $value, which the top leaves unset"
        }
        if {abs($value - [dict get $top $key]) > 1e-6} {
            error "$label sets $key to $value, the top to [dict get $top $key]"
        }
    }
    return [dict size $partition]
}
