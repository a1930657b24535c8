name,figure,value
cdr_tile,bench_bus_latency_cycles,1
cdr_tile,bench_loop_latency_cycles,7
cdr_tile,bench_symbols_per_cycle,64
cdr_tile,cell_area_um2,2412.2
cdr_tile,core_area_um2,3858.1
cdr_tile,die_area_um2,3880.73
cdr_tile,excepted_endpoints,0
cdr_tile,exceptions,2
cdr_tile,hold_slack_ns,0.007344
cdr_tile,period_ns,1
cdr_tile,power_mw,11.5847
cdr_tile,setup_slack_ns,0.025743
cdr_tile,synth_cells,18324
cdr_tile,timed_endpoints,7598
cdr_tile,wire_length_um,129852
