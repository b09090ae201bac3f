name,figure,value
adu_chan,bench_cmd_per_kcycle,1000
adu_chan,cell_area_um2,4927.27
adu_chan,core_area_um2,10720.8
adu_chan,die_area_um2,10947
adu_chan,excepted_endpoints,96
adu_chan,exceptions,4
adu_chan,hold_slack_ns,0.006726
adu_chan,period_ns,0.8695
adu_chan,power_mw,23.6795
adu_chan,setup_slack_ns,0.089676
adu_chan,synth_cells,25608
adu_chan,timed_endpoints,35030
adu_chan,wire_length_um,160271
adu_chan_1250,bench_cmd_per_kcycle,1000
adu_chan_1250,cell_area_um2,4927.27
adu_chan_1250,core_area_um2,10720.8
adu_chan_1250,die_area_um2,10947
adu_chan_1250,excepted_endpoints,96
adu_chan_1250,exceptions,4
adu_chan_1250,hold_slack_ns,0.006726
adu_chan_1250,period_ns,0.8
adu_chan_1250,power_mw,24.7605
adu_chan_1250,setup_slack_ns,0.020176
adu_chan_1250,synth_cells,25608
adu_chan_1250,timed_endpoints,35030
adu_chan_1250,wire_length_um,160271
adu_top,bench_cmd_per_kcycle,1000
adu_top,cell_area_um2,5472.18
adu_top,core_area_um2,118870
adu_top,die_area_um2,119922
adu_top,excepted_endpoints,1258
adu_top,exceptions,12
adu_top,hold_slack_ns,0.004822
adu_top,max_delays_ns,10.8695
adu_top,period_ns,0.8695
adu_top,power_mw,206.73
adu_top,setup_slack_ns,0.101805
adu_top,synth_cells,27965
adu_top,timed_endpoints,34356
adu_top,wire_length_um,673961
adu_top_1250,bench_cmd_per_kcycle,1000
adu_top_1250,cell_area_um2,5472.18
adu_top_1250,core_area_um2,118870
adu_top_1250,die_area_um2,119922
adu_top_1250,excepted_endpoints,1258
adu_top_1250,exceptions,12
adu_top_1250,hold_slack_ns,0.004822
adu_top_1250,max_delays_ns,10.8
adu_top_1250,period_ns,0.8
adu_top_1250,power_mw,216.876
adu_top_1250,setup_slack_ns,0.032305
adu_top_1250,synth_cells,27965
adu_top_1250,timed_endpoints,34356
adu_top_1250,wire_length_um,673961
