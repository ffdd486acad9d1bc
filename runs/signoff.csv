name,figure,value
dmap,bench_bins_per_cycle,3.7682
dmap,bench_latency_cycles,75
dmap,cell_area_um2,13225.5
dmap,core_area_um2,39687
dmap,die_area_um2,40576.6
dmap,excepted_endpoints,3694
dmap,exceptions,15
dmap,hold_slack_ns,0.010336
dmap,max_delays_ns,0.976562
dmap,period_ns,0.976562
dmap,power_mw,168.002
dmap,setup_slack_ns,0.017557
dmap,synth_cells,96406
dmap,timed_endpoints,36266
dmap,wire_length_um,514826
dmap-eco,bench_bins_per_cycle,3.7682
dmap-eco,bench_latency_cycles,75
dmap-eco,cell_area_um2,13305
dmap-eco,core_area_um2,39687
dmap-eco,die_area_um2,40576.6
dmap-eco,excepted_endpoints,3700
dmap-eco,exceptions,15
dmap-eco,hold_slack_ns,0.004531
dmap-eco,max_delays_ns,0.976562
dmap-eco,period_ns,0.976562
dmap-eco,power_mw,168.355
dmap-eco,setup_slack_ns,0.010987
dmap-eco,synth_cells,94587
dmap-eco,timed_endpoints,36730
dmap-eco,wire_length_um,499939
