# ============================================================================
# rebin.sdc : rebin functional constraints
# ============================================================================

# Times are in ps and loads in fF, the units of the cell libraries.
source /opt/signoff/sdc.tcl

set period 666.667

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port of the partition is registered on both sides of the boundary.
# Each side keeps at most 40% of the period for its own part of a crossing
# path, so 60% is counted outside, and the two sides together leave 20% of
# the period for the channel wire between the partitions.
set outside  [at_mean_arrival clk]
set external [expr {0.60 * $period}]

# Ingest stream from the top
set inputs  [get_ports {ingest_valid ingest_data[*]}]
set outputs [get_ports {ingest_credit}]
set_input_delay  {*}$outside -max $external $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $external $outputs
set_output_delay {*}$outside -min 0 $outputs

# Output stream to the top
set inputs  [get_ports {output_credit}]
set outputs [get_ports {output_valid output_data[*]}]
set_input_delay  {*}$outside -max $external $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $external $outputs
set_output_delay {*}$outside -min 0 $outputs

# Configuration write bus and run control
set inputs  [get_ports {cfg_valid cfg_target[*] cfg_index[*] cfg_data[*] run offset_min[*] offset_max[*]}]
set outputs [get_ports {pair_cycles[*]}]
set_input_delay  {*}$outside -max $external $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $external $outputs
set_output_delay {*}$outside -min 0 $outputs

# Pair buses to the lanes
set inputs  [get_ports {pair_ready0 pair_ready1 pair_ready2 pair_ready3}]
set outputs [get_ports {pair_valid0 pair_valid1 pair_valid2 pair_valid3 pair_data0[*] pair_data1[*] pair_data2[*] pair_data3[*]}]
set_input_delay  {*}$outside -max $external $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $external $outputs
set_output_delay {*}$outside -min 0 $outputs

# Result buses from the lanes
set inputs  [get_ports {result_valid0 result_valid1 result_valid2 result_valid3 result_data0[*] result_data1[*] result_data2[*] result_data3[*]}]
set outputs [get_ports {result_ready0 result_ready1 result_ready2 result_ready3}]
set_input_delay  {*}$outside -max $external $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $external $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset and test
set inputs  [get_ports {rst_n scan_en scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $external $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $external $outputs
set_output_delay {*}$outside -min 0 $outputs

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# scan_en switches only between shift and capture, while the clock runs at
# the 100 MHz shift rate, and stays still in functional operation. It is
# left free here so that the clock gates' test inputs and the scan inputs
# stay timed, and its paths get two core-clock cycles for setup. One cycle
# can't be met by any buffer tree, since the clock gates sit halfway up the
# clock tree and their test input needs 70 ps of setup.
set_multicycle_path -setup 2 -from [get_ports scan_en]
# Hold stays on the launch edge.
set_multicycle_path -hold  1 -from [get_ports scan_en]
