name,figure,value
bpc_channel,bench_blanked_beats,2325
bpc_channel,bench_mbist_cycles,5125
bpc_channel,bench_pixels_per_cycle,10
bpc_channel,cell_area_um2,4379.77
bpc_channel,core_area_um2,16852.1
bpc_channel,die_area_um2,18065.2
bpc_channel,excepted_endpoints,597
bpc_channel,exceptions,20
bpc_channel,hold_slack_ns,0.00481
bpc_channel,max_delays_ns,6
bpc_channel,period_ns,1
bpc_channel,power_mw,43.7761
bpc_channel,setup_slack_ns,0.039698
bpc_channel,synth_cells,26045
bpc_channel,timed_endpoints,21595
bpc_channel,wire_length_um,165207
bpc_channel-eco,bench_blanked_beats,2325
bpc_channel-eco,bench_mbist_cycles,5125
bpc_channel-eco,bench_pixels_per_cycle,10
bpc_channel-eco,cell_area_um2,4380.84
bpc_channel-eco,core_area_um2,16852.1
bpc_channel-eco,die_area_um2,18065.2
bpc_channel-eco,excepted_endpoints,597
bpc_channel-eco,exceptions,20
bpc_channel-eco,hold_slack_ns,0.005173
bpc_channel-eco,max_delays_ns,6
bpc_channel-eco,period_ns,1
bpc_channel-eco,power_mw,43.6244
bpc_channel-eco,setup_slack_ns,0.040181
bpc_channel-eco,synth_cells,26084
bpc_channel-eco,timed_endpoints,21599
bpc_channel-eco,wire_length_um,163583
bpc_channel_1200,bench_blanked_beats,2326
bpc_channel_1200,bench_mbist_cycles,5125
bpc_channel_1200,bench_pixels_per_cycle,10
bpc_channel_1200,cell_area_um2,4404.2
bpc_channel_1200,core_area_um2,16852.1
bpc_channel_1200,die_area_um2,18065.2
bpc_channel_1200,excepted_endpoints,597
bpc_channel_1200,exceptions,20
bpc_channel_1200,hold_slack_ns,0.001437
bpc_channel_1200,max_delays_ns,5.833
bpc_channel_1200,period_ns,0.833
bpc_channel_1200,pixel_rate_gpixel_s,12.0048
bpc_channel_1200,power_mw,48.1267
bpc_channel_1200,setup_slack_ns,0.007997
bpc_channel_1200,synth_cells,26410
bpc_channel_1200,timed_endpoints,21595
bpc_channel_1200,wire_length_um,164579
bpc_channel_1200-eco,bench_blanked_beats,2326
bpc_channel_1200-eco,bench_mbist_cycles,5125
bpc_channel_1200-eco,bench_pixels_per_cycle,10
bpc_channel_1200-eco,cell_area_um2,4486.79
bpc_channel_1200-eco,core_area_um2,16852.1
bpc_channel_1200-eco,die_area_um2,18065.2
bpc_channel_1200-eco,excepted_endpoints,597
bpc_channel_1200-eco,exceptions,20
bpc_channel_1200-eco,hold_slack_ns,0.00521
bpc_channel_1200-eco,max_delays_ns,5.833
bpc_channel_1200-eco,period_ns,0.833
bpc_channel_1200-eco,pixel_rate_gpixel_s,12.0048
bpc_channel_1200-eco,power_mw,48.4794
bpc_channel_1200-eco,setup_slack_ns,0.006999
bpc_channel_1200-eco,synth_cells,26916
bpc_channel_1200-eco,timed_endpoints,21599
bpc_channel_1200-eco,wire_length_um,164768
bpc_channel_compact,bench_blanked_beats,2325
bpc_channel_compact,bench_mbist_cycles,5125
bpc_channel_compact,bench_pixels_per_cycle,10
bpc_channel_compact,cell_area_um2,4380.34
bpc_channel_compact,core_area_um2,13828.8
bpc_channel_compact,die_area_um2,14929.9
bpc_channel_compact,die_aspect,2
bpc_channel_compact,excepted_endpoints,597
bpc_channel_compact,exceptions,20
bpc_channel_compact,hold_slack_ns,0.004426
bpc_channel_compact,max_delays_ns,6
bpc_channel_compact,period_ns,1
bpc_channel_compact,power_mw,44.0469
bpc_channel_compact,setup_slack_ns,0.032452
bpc_channel_compact,synth_cells,25818
bpc_channel_compact,timed_endpoints,21593
bpc_channel_compact,wire_length_um,174166
bpc_channel_compact-eco,bench_blanked_beats,2325
bpc_channel_compact-eco,bench_mbist_cycles,5125
bpc_channel_compact-eco,bench_pixels_per_cycle,10
bpc_channel_compact-eco,cell_area_um2,4379.77
bpc_channel_compact-eco,core_area_um2,13828.8
bpc_channel_compact-eco,die_area_um2,14929.9
bpc_channel_compact-eco,die_aspect,2
bpc_channel_compact-eco,excepted_endpoints,597
bpc_channel_compact-eco,exceptions,20
bpc_channel_compact-eco,hold_slack_ns,0.003988
bpc_channel_compact-eco,max_delays_ns,6
bpc_channel_compact-eco,period_ns,1
bpc_channel_compact-eco,power_mw,44.0424
bpc_channel_compact-eco,setup_slack_ns,0.03315
bpc_channel_compact-eco,synth_cells,25990
bpc_channel_compact-eco,timed_endpoints,21597
bpc_channel_compact-eco,wire_length_um,172661
