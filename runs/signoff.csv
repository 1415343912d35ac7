name,figure,value
mwl_partition,bench_first_wave_cycles,8
mwl_partition,bench_stream_waves_per_kcycle,1000
mwl_partition,cell_area_um2,5364.49
mwl_partition,core_area_um2,19855.9
mwl_partition,die_area_um2,20178.7
mwl_partition,excepted_endpoints,0
mwl_partition,exceptions,4
mwl_partition,hold_slack_ns,0.009161
mwl_partition,period_ns,1.25
mwl_partition,power_mw,36.7566
mwl_partition,setup_slack_ns,0.016644
mwl_partition,synth_cells,23922
mwl_partition,timed_endpoints,33576
mwl_partition,wire_length_um,390234
mwl_top,bench_waves_per_kcycle,8000
mwl_top,cell_area_um2,7549.04
mwl_top,core_area_um2,221801
mwl_top,die_area_um2,223242
mwl_top,excepted_endpoints,416
mwl_top,exceptions,24
mwl_top,hold_slack_ns,0.008567
mwl_top,max_delays_ns,13.75
mwl_top,period_ns,1.25
mwl_top,power_mw,301.854
mwl_top,setup_slack_ns,0.021586
mwl_top,synth_cells,18975
mwl_top,timed_endpoints,45158
mwl_top,wire_length_um,1.04953e+06
