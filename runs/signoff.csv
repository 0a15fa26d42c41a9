name,figure,value
edge_eq,bench_burst_cycles,348
edge_eq,bench_latency_cycles,398
edge_eq,cell_area_um2,360403
edge_eq,core_area_um2,2.99828e+06
edge_eq,die_area_um2,3.07467e+06
edge_eq,excepted_endpoints,184
edge_eq,exceptions,12
edge_eq,hold_slack_ns,0.024103
edge_eq,max_delays_ns,6
edge_eq,period_ns,7.3
edge_eq,power_mw,64.3933
edge_eq,setup_slack_ns,0.029543
edge_eq,synth_cells,18238
edge_eq,timed_endpoints,9698
edge_eq,wire_length_um,1.90924e+06
edge_eq_eco,bench_burst_cycles,348
edge_eq_eco,bench_latency_cycles,398
edge_eq_eco,cell_area_um2,343225
edge_eq_eco,core_area_um2,2.99828e+06
edge_eq_eco,die_area_um2,3.07467e+06
edge_eq_eco,excepted_endpoints,184
edge_eq_eco,exceptions,12
edge_eq_eco,hold_slack_ns,0.019949
edge_eq_eco,max_delays_ns,6
edge_eq_eco,period_ns,7.3
edge_eq_eco,power_mw,62.1111
edge_eq_eco,setup_slack_ns,0.182418
edge_eq_eco,synth_cells,18238
edge_eq_eco,timed_endpoints,9698
edge_eq_eco,wire_length_um,1.88073e+06
trellis_core,bench_burst_cycles,348
trellis_core,bench_latency_cycles,398
trellis_core,cell_area_um2,777625
trellis_core,core_area_um2,1.09859e+06
trellis_core,die_area_um2,1.12361e+06
trellis_core,excepted_endpoints,0
trellis_core,exceptions,5
trellis_core,hold_slack_ns,0.040274
trellis_core,period_ns,7.3
trellis_core,power_mw,25.0646
trellis_core,setup_slack_ns,-0.059992
trellis_core,synth_cells,99309
trellis_core,timed_endpoints,15262
trellis_core,wire_length_um,2.1138e+06
trellis_core_eco,bench_burst_cycles,348
trellis_core_eco,bench_latency_cycles,398
trellis_core_eco,cell_area_um2,779468
trellis_core_eco,core_area_um2,1.09859e+06
trellis_core_eco,die_area_um2,1.12361e+06
trellis_core_eco,eco_cells,189
trellis_core_eco,excepted_endpoints,0
trellis_core_eco,exceptions,5
trellis_core_eco,hold_slack_ns,0.040872
trellis_core_eco,period_ns,7.3
trellis_core_eco,power_mw,25.1614
trellis_core_eco,setup_slack_ns,-1.69375
trellis_core_eco,synth_cells,99543
trellis_core_eco,timed_endpoints,15262
trellis_core_eco,wire_length_um,2.1383e+06
