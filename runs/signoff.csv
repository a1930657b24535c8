name,figure,value
cdr_cluster,bench_bus_latency_cycles,16
cdr_cluster,bench_loop_latency_cycles,7
cdr_cluster,bench_symbols_per_cycle,1024
cdr_cluster,cell_area_um2,1296.5
cdr_cluster,core_area_um2,94444.8
cdr_cluster,die_area_um2,97509.8
cdr_cluster,excepted_endpoints,378
cdr_cluster,exceptions,10
cdr_cluster,hold_slack_ns,0.009944
cdr_cluster,max_delays_ns,1
cdr_cluster,period_ns,1
cdr_cluster,power_mw,214.038
cdr_cluster,setup_slack_ns,0.000899
cdr_cluster,synth_cells,6248
cdr_cluster,timed_endpoints,36905
cdr_cluster,wire_length_um,192723
cdr_tile,bench_bus_latency_cycles,1
cdr_tile,bench_loop_latency_cycles,7
cdr_tile,bench_symbols_per_cycle,64
cdr_tile,cell_area_um2,2373.26
cdr_tile,core_area_um2,4096.75
cdr_tile,die_area_um2,4120.77
cdr_tile,excepted_endpoints,0
cdr_tile,exceptions,2
cdr_tile,hold_slack_ns,0.009034
cdr_tile,period_ns,1
cdr_tile,power_mw,11.147
cdr_tile,setup_slack_ns,0.02594
cdr_tile,synth_cells,18324
cdr_tile,timed_endpoints,7598
cdr_tile,wire_length_um,121323
