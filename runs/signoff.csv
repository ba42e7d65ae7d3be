name,figure,value
frl_lane,bench_line_cycles,3688
frl_lane,cell_area_um2,3620.33
frl_lane,core_area_um2,7831.68
frl_lane,die_area_um2,8099.98
frl_lane,excepted_endpoints,325
frl_lane,exceptions,31
frl_lane,hold_slack_ns,0.01329
frl_lane,max_delays_ns,0.88
frl_lane,period_ns,0.8888
frl_lane,power_mw,8.49278
frl_lane,setup_slack_ns,0.138853
frl_lane,synth_cells,26139
frl_lane,timed_endpoints,10182
frl_lane,wire_length_um,118687
