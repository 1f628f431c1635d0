name,figure,value
nne_cluster,bench_latency_cycles,12
nne_cluster,bench_symbols_per_cycle,4
nne_cluster,cell_area_um2,1856.72
nne_cluster,core_area_um2,36579.1
nne_cluster,die_area_um2,37003.5
nne_cluster,excepted_endpoints,3016
nne_cluster,exceptions,20
nne_cluster,hold_slack_ns,0.005212
nne_cluster,max_delays_ns,0.941
nne_cluster,period_ns,0.941
nne_cluster,power_mw,110.067
nne_cluster,setup_slack_ns,0.075263
nne_cluster,synth_cells,10941
nne_cluster,timed_endpoints,18294
nne_cluster,wire_length_um,99109.3
nne_cluster_g1134,bench_latency_cycles,12
nne_cluster_g1134,bench_symbols_per_cycle,4
nne_cluster_g1134,cell_area_um2,1850.35
nne_cluster_g1134,core_area_um2,36579.1
nne_cluster_g1134,die_area_um2,37003.5
nne_cluster_g1134,excepted_endpoints,3016
nne_cluster_g1134,exceptions,20
nne_cluster_g1134,hold_slack_ns,0.002501
nne_cluster_g1134,max_delays_ns,0.881
nne_cluster_g1134,period_ns,0.881
nne_cluster_g1134,power_mw,115.766
nne_cluster_g1134,setup_slack_ns,0.041109
nne_cluster_g1134,synth_cells,10941
nne_cluster_g1134,timed_endpoints,18294
nne_cluster_g1134,wire_length_um,99421.4
nne_slice,bench_latency_cycles,12
nne_slice,bench_symbols_per_cycle,4
nne_slice,cell_area_um2,3994.09
nne_slice,core_area_um2,7086.03
nne_slice,die_area_um2,7271.77
nne_slice,excepted_endpoints,0
nne_slice,exceptions,8
nne_slice,hold_slack_ns,0.005524
nne_slice,period_ns,0.941
nne_slice,power_mw,24.5914
nne_slice,setup_slack_ns,0.015667
nne_slice,synth_cells,25962
nne_slice,timed_endpoints,26136
nne_slice,wire_length_um,141956
nne_slice_g1134,bench_latency_cycles,12
nne_slice_g1134,bench_symbols_per_cycle,4
nne_slice_g1134,cell_area_um2,3999.73
nne_slice_g1134,core_area_um2,7086.03
nne_slice_g1134,die_area_um2,7271.77
nne_slice_g1134,excepted_endpoints,0
nne_slice_g1134,exceptions,8
nne_slice_g1134,hold_slack_ns,0.007138
nne_slice_g1134,period_ns,0.881
nne_slice_g1134,power_mw,25.9362
nne_slice_g1134,setup_slack_ns,0.029953
nne_slice_g1134,synth_cells,25962
nne_slice_g1134,timed_endpoints,26136
nne_slice_g1134,wire_length_um,143377
