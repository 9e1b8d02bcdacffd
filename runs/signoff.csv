name,figure,value
brownsea_cls,bench_cycles,15241
brownsea_cls,bench_latency_cycles,12
brownsea_cls,bench_lookup_mps,109.884
brownsea_cls,bench_peak_lookup_mps,120.005
brownsea_cls,bench_power_from_ns,9058
brownsea_cls,bench_power_to_ns,125953
brownsea_cls,cell_area_um2,641586
brownsea_cls,core_area_um2,3.71594e+06
brownsea_cls,die_area_um2,3.80475e+06
brownsea_cls,excepted_endpoints,3486
brownsea_cls,exceptions,13
brownsea_cls,hold_slack_ns,0.031189
brownsea_cls,max_delays_ns,24.999
brownsea_cls,multicycles,1
brownsea_cls,period_ns,8.333
brownsea_cls,power_mw,48.7844
brownsea_cls,setup_slack_ns,0.09312
brownsea_cls,synth_cells,23721
brownsea_cls,timed_endpoints,43334
brownsea_cls,wire_length_um,2.45801e+06
brownsea_cls_eco,bench_cycles,15241
brownsea_cls_eco,bench_latency_cycles,12
brownsea_cls_eco,bench_lookup_mps,109.884
brownsea_cls_eco,bench_peak_lookup_mps,120.005
brownsea_cls_eco,bench_power_from_ns,9058
brownsea_cls_eco,bench_power_to_ns,125953
brownsea_cls_eco,cell_area_um2,649394
brownsea_cls_eco,core_area_um2,3.71594e+06
brownsea_cls_eco,die_area_um2,3.80475e+06
brownsea_cls_eco,eco_changed_fraction,0.0165892
brownsea_cls_eco,excepted_endpoints,3486
brownsea_cls_eco,exceptions,13
brownsea_cls_eco,hold_slack_ns,0.06012
brownsea_cls_eco,max_delays_ns,24.999
brownsea_cls_eco,multicycles,1
brownsea_cls_eco,period_ns,8.333
brownsea_cls_eco,power_mw,49.2887
brownsea_cls_eco,setup_slack_ns,0.229629
brownsea_cls_eco,synth_cells,23721
brownsea_cls_eco,timed_endpoints,43334
brownsea_cls_eco,wire_length_um,2.4672e+06
brownsea_cls_metal,bench_cycles,15241
brownsea_cls_metal,bench_latency_cycles,12
brownsea_cls_metal,bench_lookup_mps,109.884
brownsea_cls_metal,bench_peak_lookup_mps,120.005
brownsea_cls_metal,bench_power_from_ns,9058
brownsea_cls_metal,bench_power_to_ns,125953
brownsea_cls_metal,cell_area_um2,649394
brownsea_cls_metal,core_area_um2,3.71594e+06
brownsea_cls_metal,die_area_um2,3.80475e+06
brownsea_cls_metal,excepted_endpoints,3486
brownsea_cls_metal,exceptions,13
brownsea_cls_metal,hold_slack_ns,0.06012
brownsea_cls_metal,max_delays_ns,24.999
brownsea_cls_metal,multicycles,1
brownsea_cls_metal,period_ns,8.333
brownsea_cls_metal,power_mw,49.289
brownsea_cls_metal,setup_slack_ns,0.22963
brownsea_cls_metal,synth_cells,23721
brownsea_cls_metal,timed_endpoints,43334
brownsea_cls_metal,wire_length_um,2.46759e+06
