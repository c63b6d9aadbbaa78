# ============================================================================
# equiv_stages.tcl : synthesis with stages for the equivalence checker
# ============================================================================
#
# gatesyn tools/equiv_stages.tcl TOP FILE_LIST SDC OUT_DIR THREADS STAGES_DIR

# The flow's own synth.tcl runs unchanged, with -stages added to its
# synthesize call. The stages do not change the netlist, which is compared
# with the flow's 1_synth.v before the stages are used.
set stages_dir [lindex $argv 5]
set argv       [lrange $argv 0 4]

rename synthesize synthesize_flow
proc synthesize {args} {
    synthesize_flow -stages $::stages_dir {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
