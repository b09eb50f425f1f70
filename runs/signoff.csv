name,figure,value
dss_slice,bench_axc_symbols_per_ms,42
dss_slice,cell_area_um2,15303.2
dss_slice,core_area_um2,114643
dss_slice,die_area_um2,115077
dss_slice,excepted_endpoints,404
dss_slice,exceptions,14
dss_slice,hold_slack_ns,0.006109
dss_slice,max_delays_ns,1.1
dss_slice,multicycles,-1
dss_slice,period_ns,0.9042
dss_slice,power_mw,158.076
dss_slice,setup_slack_ns,0.004853
dss_slice,synth_cells,83401
dss_slice,timed_endpoints,65909
dss_slice,wire_length_um,571363
