# ============================================================================
# pre_cts.tcl : memory clock pins off the tree, clock wire values
# ============================================================================

# The tree builder puts the memories on a macro tree of their own, which
# clocks them well ahead of the registers around them. Their clock pins
# are taken off the clock net here and hung on the register tree once it
# is built (post_cts.tcl).
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend ::memory_clock_pins $iterm
        $iterm disconnect
    }
}
puts "Memory clock pins taken off the tree: [llength $::memory_clock_pins]"

# The platform prices clock wires at 51 ohm/um, the average of the lower
# layers. The trunks are routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
