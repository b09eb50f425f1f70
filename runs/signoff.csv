name,figure,value
dss_slice,bench_axc_symbols_per_ms,42
dss_slice,cell_area_um2,15348.3
dss_slice,core_area_um2,114643
dss_slice,die_area_um2,115077
dss_slice,excepted_endpoints,384
dss_slice,exceptions,13
dss_slice,hold_slack_ns,0.005753
dss_slice,max_delays_ns,0.9
dss_slice,multicycles,-1
dss_slice,period_ns,0.9042
dss_slice,power_mw,158.034
dss_slice,setup_slack_ns,0.003241
dss_slice,synth_cells,83795
dss_slice,timed_endpoints,65963
dss_slice,wire_length_um,580195
