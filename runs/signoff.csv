name,figure,value
crystal_processor,bench_double_event_cycles,64
crystal_processor,bench_double_latency_cycles,79
crystal_processor,bench_single_event_cycles,32
crystal_processor,bench_single_latency_cycles,47
crystal_processor,cell_area_um2,895936
crystal_processor,core_area_um2,2.57838e+06
crystal_processor,die_area_um2,2.6483e+06
crystal_processor,excepted_endpoints,6
crystal_processor,exceptions,6
crystal_processor,hold_slack_ns,0.043969
crystal_processor,max_delays_ns,2
crystal_processor,period_ns,7.14
crystal_processor,power_mw,19.5514
crystal_processor,setup_slack_ns,0.068916
crystal_processor,synth_cells,34574
crystal_processor,timed_endpoints,28270
crystal_processor,wire_length_um,3.49255e+06
crystal_processor_flood_window,bench_double_event_cycles,64
crystal_processor_flood_window,bench_double_latency_cycles,79
crystal_processor_flood_window,bench_single_event_cycles,32
crystal_processor_flood_window,bench_single_latency_cycles,47
crystal_processor_flood_window,cell_area_um2,1.00302e+06
crystal_processor_flood_window,core_area_um2,2.57838e+06
crystal_processor_flood_window,die_area_um2,2.6483e+06
crystal_processor_flood_window,excepted_endpoints,6
crystal_processor_flood_window,exceptions,6
crystal_processor_flood_window,hold_slack_ns,0.042282
crystal_processor_flood_window,max_delays_ns,2
crystal_processor_flood_window,period_ns,7.14
crystal_processor_flood_window,power_mw,23.6052
crystal_processor_flood_window,setup_slack_ns,0.196446
crystal_processor_flood_window,synth_cells,34574
crystal_processor_flood_window,timed_endpoints,28270
crystal_processor_flood_window,wire_length_um,3.64056e+06
