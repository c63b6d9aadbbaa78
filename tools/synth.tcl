# ============================================================================
# synth.tcl : gatesyn synthesis of one hardened level
# ============================================================================
#
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS

lassign $argv top file_list sdc out_dir threads

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop, latches),
# scan flops and clock gates, which come only from the scan step and the
# clock_gate wrapper, and the cells that the platform bars for routability.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
    SDF* ICG*
}

set vt_tags {L R SL}
set libs {}
foreach tag $vt_tags {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib.gz]
    }
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib]
}

# Macros last: the first library sets the units.
set macros {fakeram_256x64 fakeram_256x128}
foreach macro $macros {
    lappend libs $lib_dir/$macro.lib
}

# A level that holds hardened partitions reads their slow views as cells.
set block_libs {}
set block_lefs {}
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
    set block_libs $::env(SYNTH_BLOCK_LIBS)
    set block_lefs $::env(SYNTH_BLOCK_LEFS)
}
lappend libs {*}$block_libs
read_liberty -dont_use $dont_use {*}$libs

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
foreach lef $block_lefs {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set_thread_count $threads

# Registers keep their names, polarity and count, so that sign-off's RTL
# check and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT is held to 28% of the cells. At the default price of leakage a
# trial lane took 60% SLVT, at 1.0 it took 14% for 2% more area, which
# leaves room for the router's own threshold swaps.
set_layout_estimate -figures {leak_price 1.0}

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list_file
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

synthesize

report_results                 > $out_dir/synth_results.txt
report_estimate -path_count 4  > $out_dir/synth_estimate.txt
report_cell_usage -flat        > $out_dir/synth_cells.txt
report_design_area             > $out_dir/synth_area.txt

write_netlist $out_dir/1_synth.v
file copy -force $sdc $out_dir/1_synth.sdc
