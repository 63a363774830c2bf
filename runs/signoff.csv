name,figure,value
huf_partition,bench_cycles,47836
huf_partition,bench_idle_end_ns,47674
huf_partition,bench_idle_start_ns,45676
huf_partition,bench_lanes,4
huf_partition,bench_literals_per_kcycle,9658
huf_partition,bench_load_end_ns,45638
huf_partition,bench_load_start_ns,98
huf_partition,bench_tiny_literals_per_kcycle,1113
huf_partition,cell_area_um2,7255.72
huf_partition,core_area_um2,28934
huf_partition,die_area_um2,29673.5
huf_partition,excepted_endpoints,0
huf_partition,exceptions,2
huf_partition,hold_slack_ns,0.010353
huf_partition,period_ns,0.952
huf_partition,power_mw,96.7186
huf_partition,setup_slack_ns,0.086758
huf_partition,synth_cells,40108
huf_partition,timed_endpoints,43880
huf_partition,wire_length_um,367111
moguer_huf,cell_area_um2,17502.6
moguer_huf,core_area_um2,192247
moguer_huf,die_area_um2,196087
moguer_huf,hold_slack_ns,0.016251
moguer_huf,period_ns,0.952
moguer_huf,setup_slack_ns,0.017243
moguer_huf,synth_cells,82445
moguer_huf,wire_length_um,1.60179e+06
