name,figure,value
bpc_channel,bench_pixels_per_cycle,10
bpc_channel,cell_area_um2,4274.32
bpc_channel,core_area_um2,16852.1
bpc_channel,die_area_um2,18065.2
bpc_channel,excepted_endpoints,594
bpc_channel,exceptions,20
bpc_channel,hold_slack_ns,0.010327
bpc_channel,max_delays_ns,6
bpc_channel,period_ns,1
bpc_channel,power_mw,43.3671
bpc_channel,setup_slack_ns,0.028799
bpc_channel,synth_cells,24356
bpc_channel,timed_endpoints,21689
bpc_channel,wire_length_um,144746
