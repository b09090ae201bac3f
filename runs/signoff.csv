name,figure,value
adu_chan,bench_cmd_per_kcycle,1000
adu_chan,cell_area_um2,4855.26
adu_chan,core_area_um2,10720.8
adu_chan,die_area_um2,10947
adu_chan,excepted_endpoints,96
adu_chan,exceptions,4
adu_chan,hold_slack_ns,0.006653
adu_chan,period_ns,0.8695
adu_chan,power_mw,23.5608
adu_chan,setup_slack_ns,0.045575
adu_chan,synth_cells,25282
adu_chan,timed_endpoints,35030
adu_chan,wire_length_um,160154
adu_top,bench_cmd_per_kcycle,1000
adu_top,cell_area_um2,5420.93
adu_top,core_area_um2,118870
adu_top,die_area_um2,119922
adu_top,excepted_endpoints,1258
adu_top,exceptions,12
adu_top,hold_slack_ns,0.007435
adu_top,max_delays_ns,10.8695
adu_top,period_ns,0.8695
adu_top,power_mw,205.687
adu_top,setup_slack_ns,0.011048
adu_top,synth_cells,27889
adu_top,timed_endpoints,34352
adu_top,wire_length_um,680180
adu_top_eco,bench_cmd_per_kcycle,1000
adu_top_eco,cell_area_um2,5420.93
adu_top_eco,core_area_um2,118870
adu_top_eco,die_area_um2,119922
adu_top_eco,excepted_endpoints,1258
adu_top_eco,exceptions,12
adu_top_eco,hold_slack_ns,0.007435
adu_top_eco,max_delays_ns,10.8695
adu_top_eco,period_ns,0.8695
adu_top_eco,power_mw,205.689
adu_top_eco,setup_slack_ns,0.011048
adu_top_eco,synth_cells,27797
adu_top_eco,timed_endpoints,34354
adu_top_eco,wire_length_um,681609
