name,figure,value
bowral_fsc,bench_line_cycles,3744
bowral_fsc,cell_area_um2,7381.64
bowral_fsc,core_area_um2,104929
bowral_fsc,die_area_um2,107775
bowral_fsc,excepted_endpoints,8768
bowral_fsc,exceptions,40
bowral_fsc,hold_slack_ns,0.004672
bowral_fsc,max_delays_ns,0.88
bowral_fsc,period_ns,0.8888
bowral_fsc,power_mw,167.741
bowral_fsc,setup_slack_ns,0.030032
bowral_fsc,synth_cells,43480
bowral_fsc,timed_endpoints,37708
bowral_fsc,wire_length_um,832779
frl_lane,bench_line_cycles,3744
frl_lane,cell_area_um2,3623.44
frl_lane,core_area_um2,7753.06
frl_lane,die_area_um2,8047.23
frl_lane,excepted_endpoints,325
frl_lane,exceptions,31
frl_lane,hold_slack_ns,0.016378
frl_lane,max_delays_ns,0.88
frl_lane,period_ns,0.8888
frl_lane,power_mw,8.51543
frl_lane,setup_slack_ns,0.129382
frl_lane,synth_cells,26142
frl_lane,timed_endpoints,10180
frl_lane,wire_length_um,117264
