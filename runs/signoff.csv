name,figure,value
filter_lane,bench_pair_cycles,6097
filter_lane,cell_area_um2,8158.53
filter_lane,core_area_um2,32416.8
filter_lane,die_area_um2,33200.4
filter_lane,excepted_endpoints,15464
filter_lane,exceptions,3
filter_lane,hold_slack_ns,0.009646
filter_lane,multicycles,3
filter_lane,period_ns,0.666667
filter_lane,power_mw,170.031
filter_lane,setup_slack_ns,0.017446
filter_lane,synth_cells,46991
filter_lane,timed_endpoints,41176
filter_lane,wire_length_um,517840
rebin,cell_area_um2,8037.27
rebin,core_area_um2,42619.5
rebin,die_area_um2,49906.7
rebin,excepted_endpoints,19328
rebin,exceptions,3
rebin,hold_slack_ns,0.00547
rebin,multicycles,3
rebin,period_ns,0.666667
rebin,power_mw,223.157
rebin,setup_slack_ns,0.005215
rebin,synth_cells,36505
rebin,timed_endpoints,53818
rebin,wire_length_um,1.06375e+06
row_filter,bench_pair_cycles,6098
row_filter,bench_view_cycles,201804
row_filter,bench_workload_from_ns,36653
row_filter,bench_workload_to_ns,301164
row_filter,cell_area_um2,1998.74
row_filter,core_area_um2,273651
row_filter,die_area_um2,276054
row_filter,excepted_endpoints,6638
row_filter,exceptions,14
row_filter,hold_slack_ns,0.011424
row_filter,max_delays_ns,10.6667
row_filter,multicycles,29
row_filter,period_ns,0.666667
row_filter,power_mw,4.49968
row_filter,setup_slack_ns,0.034124
row_filter,synth_cells,6534
row_filter,timed_endpoints,19169
row_filter,wire_length_um,268597
row_filter_eco,bench_pair_cycles,6098
row_filter_eco,bench_view_cycles,201804
row_filter_eco,bench_workload_from_ns,36653
row_filter_eco,bench_workload_to_ns,301164
row_filter_eco,cell_area_um2,1998.29
row_filter_eco,core_area_um2,273651
row_filter_eco,die_area_um2,276054
row_filter_eco,eco_cells_changed,215
row_filter_eco,excepted_endpoints,6638
row_filter_eco,exceptions,14
row_filter_eco,hold_slack_ns,0.007271
row_filter_eco,max_delays_ns,10.6667
row_filter_eco,multicycles,29
row_filter_eco,period_ns,0.666667
row_filter_eco,power_mw,4.49013
row_filter_eco,setup_slack_ns,0.003334
row_filter_eco,synth_cells,6534
row_filter_eco,timed_endpoints,19169
row_filter_eco,wire_length_um,267003
