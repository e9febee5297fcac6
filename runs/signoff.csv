name,figure,value
ndps_search,bench_bins_per_sweep,1
ndps_search,bench_search_cycles,32319
ndps_search,cell_area_um2,7798.08
ndps_search,core_area_um2,17203.4
ndps_search,die_area_um2,17280
ndps_search,excepted_endpoints,0
ndps_search,exceptions,4
ndps_search,hold_slack_ns,0.005201
ndps_search,period_ns,1.0417
ndps_search,power_mw,31.1511
ndps_search,setup_slack_ns,0.008926
ndps_search,synth_cells,62118
ndps_search,timed_endpoints,17154
ndps_search,wire_length_um,282554
ndps_slice,bench_bins_per_sweep,1
ndps_slice,bench_search_cycles,32319
ndps_slice,cell_area_um2,2796.23
ndps_slice,core_area_um2,11113.9
ndps_slice,die_area_um2,11160
ndps_slice,excepted_endpoints,0
ndps_slice,exceptions,4
ndps_slice,hold_slack_ns,0.010668
ndps_slice,period_ns,1.0417
ndps_slice,power_mw,27.5407
ndps_slice,setup_slack_ns,0.010102
ndps_slice,synth_cells,20109
ndps_slice,timed_endpoints,9852
ndps_slice,wire_length_um,154808
ndps_top,bench_bins_per_sweep,1
ndps_top,bench_search_cycles,32319
ndps_top,cell_area_um2,3463.48
ndps_top,core_area_um2,76519.6
ndps_top,die_area_um2,76832
ndps_top,excepted_endpoints,356
ndps_top,exceptions,32
ndps_top,hold_slack_ns,0.00923
ndps_top,max_delays_ns,3.1251
ndps_top,period_ns,1.0417
ndps_top,power_mw,151.68
ndps_top,search_cycles_times_bins,32319
ndps_top,setup_slack_ns,0.015608
ndps_top,synth_cells,22232
ndps_top,timed_endpoints,15734
ndps_top,wire_length_um,263911
ndps_top-eco,bench_antenna_order_cycles,64478
ndps_top-eco,bench_bins_per_sweep,1
ndps_top-eco,bench_search_cycles,32319
ndps_top-eco,cell_area_um2,3488.38
ndps_top-eco,core_area_um2,76519.6
ndps_top-eco,die_area_um2,76832
ndps_top-eco,excepted_endpoints,356
ndps_top-eco,exceptions,32
ndps_top-eco,hold_slack_ns,0.009908
ndps_top-eco,max_delays_ns,3.1251
ndps_top-eco,period_ns,1.0417
ndps_top-eco,power_mw,151.745
ndps_top-eco,search_cycles_times_bins,32319
ndps_top-eco,setup_slack_ns,0.012016
ndps_top-eco,synth_cells,19658
ndps_top-eco,timed_endpoints,15798
ndps_top-eco,wire_length_um,271296
