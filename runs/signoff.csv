name,figure,value
filter_lane,bench_pair_cycles,6097
filter_lane,cell_area_um2,7880.55
filter_lane,core_area_um2,32416.8
filter_lane,die_area_um2,33200.4
filter_lane,excepted_endpoints,15464
filter_lane,exceptions,3
filter_lane,hold_slack_ns,0.009908
filter_lane,multicycles,3
filter_lane,period_ns,0.666667
filter_lane,power_mw,168.864
filter_lane,setup_slack_ns,0.004726
filter_lane,synth_cells,46991
filter_lane,timed_endpoints,41176
filter_lane,wire_length_um,514122
rebin,cell_area_um2,7613.03
rebin,core_area_um2,43409.9
rebin,die_area_um2,50826.7
rebin,excepted_endpoints,19328
rebin,exceptions,3
rebin,hold_slack_ns,0.002031
rebin,multicycles,3
rebin,period_ns,0.666667
rebin,power_mw,221.416
rebin,setup_slack_ns,0.007425
rebin,synth_cells,36505
rebin,timed_endpoints,53818
rebin,wire_length_um,916944
