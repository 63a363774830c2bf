name,figure,value
huf_partition,bench_cycles,48215
huf_partition,bench_idle_end_ns,48036
huf_partition,bench_idle_start_ns,46037
huf_partition,bench_lanes,4
huf_partition,bench_literals_per_kcycle,9582
huf_partition,bench_load_end_ns,45999
huf_partition,bench_load_start_ns,98
huf_partition,bench_tiny_literals_per_kcycle,1116
huf_partition,cell_area_um2,7255.72
huf_partition,core_area_um2,28934
huf_partition,die_area_um2,29673.5
huf_partition,excepted_endpoints,0
huf_partition,exceptions,2
huf_partition,hold_slack_ns,0.010353
huf_partition,period_ns,0.952
huf_partition,power_mw,96.7127
huf_partition,setup_slack_ns,0.086758
huf_partition,synth_cells,40108
huf_partition,timed_endpoints,43880
huf_partition,wire_length_um,367111
moguer_huf,bench_cycles,48215
moguer_huf,bench_idle_end_ns,48036
moguer_huf,bench_idle_start_ns,46037
moguer_huf,bench_lanes,4
moguer_huf,bench_literals_per_kcycle,9582
moguer_huf,bench_load_end_ns,45999
moguer_huf,bench_load_start_ns,98
moguer_huf,bench_tiny_literals_per_kcycle,1116
moguer_huf,cell_area_um2,14966.4
moguer_huf,core_area_um2,192247
moguer_huf,die_area_um2,196087
moguer_huf,excepted_endpoints,0
moguer_huf,exceptions,2
moguer_huf,hold_slack_ns,0.01053
moguer_huf,literals_per_kcycle_per_lane,2395.5
moguer_huf,period_ns,0.952
moguer_huf,power_mw,484.802
moguer_huf,setup_slack_ns,0.022497
moguer_huf,synth_cells,72513
moguer_huf,timed_endpoints,87900
moguer_huf,wire_length_um,1.54553e+06
moguer_huf_eco1,bench_cycles,48215
moguer_huf_eco1,bench_idle_end_ns,48036
moguer_huf_eco1,bench_idle_start_ns,46037
moguer_huf_eco1,bench_lanes,4
moguer_huf_eco1,bench_literals_per_kcycle,9582
moguer_huf_eco1,bench_load_end_ns,45999
moguer_huf_eco1,bench_load_start_ns,98
moguer_huf_eco1,bench_tiny_literals_per_kcycle,1116
moguer_huf_eco1,cell_area_um2,16764.4
moguer_huf_eco1,core_area_um2,192247
moguer_huf_eco1,die_area_um2,196087
moguer_huf_eco1,excepted_endpoints,0
moguer_huf_eco1,exceptions,2
moguer_huf_eco1,hold_slack_ns,0.012737
moguer_huf_eco1,literals_per_kcycle_per_lane,2395.5
moguer_huf_eco1,period_ns,0.952
moguer_huf_eco1,power_mw,485.317
moguer_huf_eco1,setup_slack_ns,0.034807
moguer_huf_eco1,synth_cells,73365
moguer_huf_eco1,timed_endpoints,99656
moguer_huf_eco1,wire_length_um,1.65062e+06
moguer_huf_eco2,bench_cycles,48215
moguer_huf_eco2,bench_idle_end_ns,48036
moguer_huf_eco2,bench_idle_start_ns,46037
moguer_huf_eco2,bench_lanes,4
moguer_huf_eco2,bench_literals_per_kcycle,9582
moguer_huf_eco2,bench_load_end_ns,45999
moguer_huf_eco2,bench_load_start_ns,98
moguer_huf_eco2,bench_tiny_literals_per_kcycle,1116
moguer_huf_eco2,cell_area_um2,14966.4
moguer_huf_eco2,core_area_um2,192247
moguer_huf_eco2,die_area_um2,196087
moguer_huf_eco2,excepted_endpoints,0
moguer_huf_eco2,exceptions,2
moguer_huf_eco2,hold_slack_ns,0.01053
moguer_huf_eco2,literals_per_kcycle_per_lane,2395.5
moguer_huf_eco2,period_ns,0.952
moguer_huf_eco2,power_mw,484.802
moguer_huf_eco2,setup_slack_ns,0.022497
moguer_huf_eco2,synth_cells,72745
moguer_huf_eco2,timed_endpoints,87900
moguer_huf_eco2,wire_length_um,1.54558e+06
