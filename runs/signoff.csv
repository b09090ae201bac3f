name,figure,value
adu_chan,bench_cmd_per_kcycle,1000
adu_chan,cell_area_um2,4867.23
adu_chan,core_area_um2,10727
adu_chan,die_area_um2,10953.3
adu_chan,excepted_endpoints,96
adu_chan,exceptions,4
adu_chan,hold_slack_ns,0.004591
adu_chan,period_ns,0.8695
adu_chan,power_mw,46.816
adu_chan,setup_slack_ns,0.032313
adu_chan,synth_cells,25388
adu_chan,timed_endpoints,34972
adu_chan,wire_length_um,160481
