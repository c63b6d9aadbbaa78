# ============================================================================
# filter_lane.sdc : filter lane functional constraints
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

# Configuration write bus
set inputs  [get_ports {cfg_valid cfg_target[*] cfg_index[*] cfg_data[*]}]
set_input_delay  {*}$outside -max $external $inputs
set_input_delay  {*}$outside -min 0 $inputs

# Pair bus from the rebin
set inputs  [get_ports {pair_valid pair_data[*]}]
set outputs [get_ports {pair_ready}]
set_input_delay  {*}$outside -max $external $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $external $outputs
set_output_delay {*}$outside -min 0 $outputs

# Result bus to the rebin
set inputs  [get_ports {result_ready}]
set outputs [get_ports {result_valid result_data[*]}]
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
