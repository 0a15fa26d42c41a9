name,figure,value
trellis_core,bench_burst_cycles,348
trellis_core,bench_latency_cycles,398
trellis_core,cell_area_um2,787025
trellis_core,core_area_um2,1.09708e+06
trellis_core,die_area_um2,1.12207e+06
trellis_core,excepted_endpoints,0
trellis_core,exceptions,5
trellis_core,hold_slack_ns,0.036049
trellis_core,period_ns,7.3
trellis_core,power_mw,23.927
trellis_core,setup_slack_ns,0.038803
trellis_core,synth_cells,98974
trellis_core,timed_endpoints,15134
trellis_core,wire_length_um,2.11534e+06
