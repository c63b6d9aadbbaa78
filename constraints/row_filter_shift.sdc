# ============================================================================
# row_filter_shift.sdc : top level scan shift constraints
# ============================================================================

# Times are in ps and loads in fF, the units of the cell libraries.
source /opt/signoff/sdc.tcl

set period 10000

# ----------------------------------------------------------------------------
# Clocks, both at the shift rate
# ----------------------------------------------------------------------------

create_clock -name clk     -period $period [get_ports clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk reg_clk}]

# Shift mode: every scan flop takes its scan input and every clock gate is
# held open by its test input. The flow's constraints leave scan_en free.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros inside the partitions have a typical view only. They are
# loaded only where the partitions are timed flat.
foreach memory {fakeram_256x64 fakeram_256x128} {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late  1.10 -cell_delay $cells
    }
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, 40% of the shift period
# ----------------------------------------------------------------------------

set delay [expr {0.40 * $period}]

# Core clock ports, with chains 0 to 21
set core_clock [at_mean_arrival clk]
set chains {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend chains $chain
}
set inputs  [get_ports [list in_valid in_data[*] out_ready rst_n scan_en \
                 {*}[lmap chain $chains {format {scan_in[%d]} $chain}]]]
set outputs [get_ports [list in_ready out_valid out_data[*] \
                 {*}[lmap chain $chains {format {scan_out[%d]} $chain}]]]
set_input_delay  {*}$core_clock -max $delay $inputs
set_input_delay  {*}$core_clock -min 0      $inputs
set_output_delay {*}$core_clock -max $delay $outputs
set_output_delay {*}$core_clock -min 0      $outputs

# Register clock ports, with chain 22
set register_clock [at_mean_arrival reg_clk]
set inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n scan_in[22]}]
set outputs [get_ports {reg_ack reg_rdata[*] scan_out[22]}]
set_input_delay  {*}$register_clock -max $delay $inputs
set_input_delay  {*}$register_clock -min 0      $inputs
set_output_delay {*}$register_clock -max $delay $outputs
set_output_delay {*}$register_clock -min 0      $outputs

# ----------------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------------

# No chain spans both clocks, and functional paths between them pass the held
# data handshake and sync_cell, so a crossing path needs only to settle within
# one shift cycle.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $period

# Likewise from reg_clk to clk.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $period

# The clocks stay asynchronous at the shift rate, so a hold check from a clk
# register to a reg_clk register compares unrelated edges. The exception
# starts at the registers and not at the clock, so that the ports keep their
# hold checks.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks reg_clk]

# Likewise from the reg_clk registers to clk.
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks clk]
