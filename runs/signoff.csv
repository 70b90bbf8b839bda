name,figure,value
sbd,bench_unit_cycles,768
sbd,cell_area_um2,8539.3
sbd,core_area_um2,31100.5
sbd,die_area_um2,32306.1
sbd,excepted_endpoints,16
sbd,exceptions,6
sbd,hold_slack_ns,0.009289
sbd,max_delays_ns,0.5
sbd,period_ns,1
sbd,power_mw,79.507
sbd,setup_slack_ns,0.048036
sbd,synth_cells,50461
sbd,timed_endpoints,43226
sbd,wire_length_um,425200
sbd_b0,b0_changed_pct,0.0100165
sbd_b0,bench_unit_cycles,768
sbd_b0,cell_area_um2,8539.74
sbd_b0,core_area_um2,31100.5
sbd_b0,die_area_um2,32306.1
sbd_b0,excepted_endpoints,16
sbd_b0,exceptions,6
sbd_b0,hold_slack_ns,0.004996
sbd_b0,max_delays_ns,0.5
sbd_b0,period_ns,1
sbd_b0,power_mw,79.5075
sbd_b0,setup_slack_ns,0.048036
sbd_b0,synth_cells,50461
sbd_b0,timed_endpoints,43226
sbd_b0,wire_length_um,425202
