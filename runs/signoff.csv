name,figure,value
tfe_slice,bench_frame_drain_cycles,57
tfe_slice,bench_pen_latency_cycles,18
tfe_slice,bench_slice_channels,10
tfe_slice,cell_area_um2,479499
tfe_slice,core_area_um2,1.03081e+06
tfe_slice,die_area_um2,1.09363e+06
tfe_slice,excepted_endpoints,1418
tfe_slice,exceptions,16
tfe_slice,hold_slack_ns,0.035023
tfe_slice,max_delays_ns,8
tfe_slice,period_ns,8.695
tfe_slice,power_mw,15.5063
tfe_slice,setup_slack_ns,0.263364
tfe_slice,synth_cells,23181
tfe_slice,timed_endpoints,16008
tfe_slice,wire_length_um,1.22532e+06
tfe_top,bench_frame_drain_cycles,57
tfe_top,bench_pen_latency_cycles,18
tfe_top,bench_slice_channels,10
tfe_top,cell_area_um2,281657
tfe_top,core_area_um2,8.47805e+06
tfe_top,die_area_um2,8.6702e+06
tfe_top,drain_cycles_per_channel,5.7
tfe_top,excepted_endpoints,2096
tfe_top,exceptions,18
tfe_top,hold_slack_ns,0.041114
tfe_top,max_delays_ns,8
tfe_top,period_ns,8.695
tfe_top,power_mw,76.6845
tfe_top,setup_slack_ns,0.316457
tfe_top,synth_cells,8701
tfe_top,timed_endpoints,10446
tfe_top,wire_length_um,2.04335e+06
