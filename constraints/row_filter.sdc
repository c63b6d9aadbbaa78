# ============================================================================
# row_filter.sdc : top level functional constraints
# ============================================================================

# Times are in ps and loads in fF, the units of the cell libraries.
source /opt/signoff/sdc.tcl

set core_period     666.667
set register_period 4000.0

# The output stream is timed at 55% of the period, or at the share that
# OUTPUT_SHARE gives: the ECO revision's 65%, at which the layout flow also
# aims so that the base layout already meets it.
set output_share 0.55
if {[info exists ::env(OUTPUT_SHARE)]} {
    set output_share $::env(OUTPUT_SHARE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk reg_clk}]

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
# Core clock ports
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

# Ingest stream, with the memory DMA adjacent
set delay   [expr {0.40 * $core_period}]
set inputs  [get_ports {in_valid in_data[*]}]
set outputs [get_ports {in_ready}]
set_input_delay  {*}$core_clock -max $delay $inputs
set_input_delay  {*}$core_clock -min 0      $inputs
set_output_delay {*}$core_clock -max $delay $outputs
set_output_delay {*}$core_clock -min 0      $outputs

# Output stream to the backprojector
set delay   [expr {$output_share * $core_period}]
set inputs  [get_ports {out_ready}]
set outputs [get_ports {out_valid out_data[*]}]
set_input_delay  {*}$core_clock -max $delay $inputs
set_input_delay  {*}$core_clock -min 0      $inputs
set_output_delay {*}$core_clock -max $delay $outputs
set_output_delay {*}$core_clock -min 0      $outputs

# Core reset
set delay [expr {0.40 * $core_period}]
set_input_delay  {*}$core_clock -max $delay [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0      [get_ports rst_n]

# Test: scan_en and chains 0 to 21, clocked by clk
set chains {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend chains $chain
}
set inputs  [get_ports [list scan_en {*}[lmap chain $chains {format {scan_in[%d]} $chain}]]]
set outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$core_clock -max $delay $inputs
set_input_delay  {*}$core_clock -min 0      $inputs
set_output_delay {*}$core_clock -max $delay $outputs
set_output_delay {*}$core_clock -min 0      $outputs

# scan_en and the scan inputs change only while both clocks run at the 10 ns
# shift rate, so their paths to the clk registers are given 15 core cycles
# for setup. scan_en's paths to the reg_clk registers have a bound of their
# own below.
set_multicycle_path -setup 15 -from $inputs -to [get_clocks clk]
# Their hold check stays at the launch edge.
set_multicycle_path -hold 14 -from $inputs -to [get_clocks clk]

# The scan outputs are sampled only at the shift rate, so their paths are
# given 15 core cycles for setup.
set_multicycle_path -setup 15 -to $outputs
# Their hold check stays at the launch edge.
set_multicycle_path -hold 14 -to $outputs

# ----------------------------------------------------------------------------
# Register clock ports
# ----------------------------------------------------------------------------

set register_clock [at_mean_arrival reg_clk]

# Register port and its reset
set delay   [expr {0.50 * $register_period}]
set inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n}]
set outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_clock -max $delay $inputs
set_input_delay  {*}$register_clock -min 0      $inputs
set_output_delay {*}$register_clock -max $delay $outputs
set_output_delay {*}$register_clock -min 0      $outputs

# Test: chain 22 is clocked by reg_clk
set delay   [expr {0.40 * $register_period}]
set inputs  [get_ports {scan_in[22]}]
set outputs [get_ports {scan_out[22]}]
set_input_delay  {*}$register_clock -max $delay $inputs
set_input_delay  {*}$register_clock -min 0      $inputs
set_output_delay {*}$register_clock -max $delay $outputs
set_output_delay {*}$register_clock -min 0      $outputs

# ----------------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------------

# Read data, the acknowledge and the core reset status cross to reg_clk. The
# data is held stable until the request falls and the rest passes sync_cell,
# so a path needs only to settle within one core cycle.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $core_period

# The request, hold and the held address and write data cross to clk. The
# data is held until the acknowledge returns and the rest passes sync_cell,
# so a path needs only to settle within one core cycle.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $core_period

# scan_en, timed on clk, also reaches the register-port flops. It changes
# only at the shift rate, so those paths get one shift cycle from the port in
# place of the bound above, which counts from a clk register and would charge
# the port its reference latency once the tree is built. Their hold check is
# the default one, at the reg_clk edge that meets the clk edge from which
# the port's delay counts, since scan_en changes at the shift-to-capture step
# while both clocks run.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk] 10000.0

# The clocks are asynchronous, so a hold check from a clk register to a
# reg_clk register compares unrelated edges. The held data and the
# synchronizers stand in for it. The exception starts at the registers and
# not at the clock, so that the ports timed on clk keep their hold checks.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks reg_clk]

# Likewise from the reg_clk registers to clk.
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks clk]
