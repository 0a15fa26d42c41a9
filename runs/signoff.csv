name,figure,value
edge_eq,bench_burst_cycles,348
edge_eq,bench_erased_ready_cycles,3
edge_eq,bench_latency_cycles,398
edge_eq,cell_area_um2,340588
edge_eq,core_area_um2,2.99828e+06
edge_eq,die_area_um2,3.07467e+06
edge_eq,excepted_endpoints,192
edge_eq,exceptions,12
edge_eq,hold_slack_ns,0.028468
edge_eq,max_delays_ns,6
edge_eq,period_ns,7.3
edge_eq,power_mw,52.4354
edge_eq,setup_slack_ns,0.098567
edge_eq,synth_cells,17214
edge_eq,timed_endpoints,9787
edge_eq,wire_length_um,1.81285e+06
edge_eq_13,bench_burst_cycles,348
edge_eq_13,bench_latency_cycles,398
edge_eq_13,cell_area_um2,360866
edge_eq_13,core_area_um2,2.99828e+06
edge_eq_13,die_area_um2,3.07467e+06
edge_eq_13,excepted_endpoints,188
edge_eq_13,exceptions,12
edge_eq_13,hold_slack_ns,0.025494
edge_eq_13,max_delays_ns,6
edge_eq_13,period_ns,7.3
edge_eq_13,power_mw,64.5768
edge_eq_13,setup_slack_ns,0.210474
edge_eq_13,synth_cells,18271
edge_eq_13,timed_endpoints,9703
edge_eq_13,wire_length_um,1.91569e+06
edge_eq_eco,bench_burst_cycles,348
edge_eq_eco,bench_erased_ready_cycles,3
edge_eq_eco,bench_latency_cycles,398
edge_eq_eco,cell_area_um2,340588
edge_eq_eco,core_area_um2,2.99828e+06
edge_eq_eco,die_area_um2,3.07467e+06
edge_eq_eco,excepted_endpoints,192
edge_eq_eco,exceptions,12
edge_eq_eco,hold_slack_ns,0.028468
edge_eq_eco,max_delays_ns,6
edge_eq_eco,period_ns,7.3
edge_eq_eco,power_mw,52.4984
edge_eq_eco,setup_slack_ns,0.098567
edge_eq_eco,synth_cells,17214
edge_eq_eco,timed_endpoints,9787
edge_eq_eco,wire_length_um,1.81285e+06
edge_eq_eco_13,bench_burst_cycles,348
edge_eq_eco_13,bench_latency_cycles,398
edge_eq_eco_13,cell_area_um2,360866
edge_eq_eco_13,core_area_um2,2.99828e+06
edge_eq_eco_13,die_area_um2,3.07467e+06
edge_eq_eco_13,excepted_endpoints,188
edge_eq_eco_13,exceptions,12
edge_eq_eco_13,hold_slack_ns,0.025229
edge_eq_eco_13,max_delays_ns,6
edge_eq_eco_13,period_ns,7.3
edge_eq_eco_13,power_mw,64.6395
edge_eq_eco_13,setup_slack_ns,0.210474
edge_eq_eco_13,synth_cells,18278
edge_eq_eco_13,timed_endpoints,9703
edge_eq_eco_13,wire_length_um,1.91435e+06
trellis_core,bench_burst_cycles,348
trellis_core,bench_erased_ready_cycles,3
trellis_core,bench_latency_cycles,398
trellis_core,cell_area_um2,777634
trellis_core,core_area_um2,1.09859e+06
trellis_core,die_area_um2,1.12361e+06
trellis_core,excepted_endpoints,0
trellis_core,exceptions,5
trellis_core,hold_slack_ns,0.041782
trellis_core,period_ns,7.3
trellis_core,power_mw,25.0699
trellis_core,setup_slack_ns,0.011131
trellis_core,synth_cells,99309
trellis_core,timed_endpoints,15262
trellis_core,wire_length_um,2.11399e+06
trellis_core_eco,bench_burst_cycles,348
trellis_core_eco,bench_erased_ready_cycles,3
trellis_core_eco,bench_latency_cycles,398
trellis_core_eco,cell_area_um2,779466
trellis_core_eco,core_area_um2,1.09859e+06
trellis_core_eco,die_area_um2,1.12361e+06
trellis_core_eco,eco_cells,169
trellis_core_eco,excepted_endpoints,0
trellis_core_eco,exceptions,5
trellis_core_eco,hold_slack_ns,0.041852
trellis_core_eco,period_ns,7.3
trellis_core_eco,power_mw,25.1374
trellis_core_eco,setup_slack_ns,0.029253
trellis_core_eco,synth_cells,99543
trellis_core_eco,timed_endpoints,15262
trellis_core_eco,wire_length_um,2.13289e+06
