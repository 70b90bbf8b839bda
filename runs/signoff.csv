name,figure,value
sbd,bench_unit_cycles,768
sbd,cell_area_um2,8609.74
sbd,core_area_um2,31100.5
sbd,die_area_um2,32306.1
sbd,excepted_endpoints,16
sbd,exceptions,6
sbd,hold_slack_ns,0.008248
sbd,max_delays_ns,0.5
sbd,period_ns,1
sbd,power_mw,79.7964
sbd,setup_slack_ns,0.05494
sbd,synth_cells,50676
sbd,timed_endpoints,43226
sbd,wire_length_um,424831
sbd_b0,b0_changed_pct,0.0576407
sbd_b0,bench_unit_cycles,768
sbd_b0,cell_area_um2,8612.29
sbd_b0,core_area_um2,31100.5
sbd_b0,die_area_um2,32306.1
sbd_b0,excepted_endpoints,16
sbd_b0,exceptions,6
sbd_b0,hold_slack_ns,0.004721
sbd_b0,max_delays_ns,0.5
sbd_b0,period_ns,1
sbd_b0,power_mw,79.8031
sbd_b0,setup_slack_ns,0.05507
sbd_b0,synth_cells,50676
sbd_b0,timed_endpoints,43226
sbd_b0,wire_length_um,424884
