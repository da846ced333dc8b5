name,figure,value
cxl_link,bench_cycles,2868
cxl_link,bench_latency_rx_cycles,3
cxl_link,bench_latency_tx_cycles,5
cxl_link,bench_rx_mflit_per_s,281.25
cxl_link,bench_tx_mflit_per_s,281.25
cxl_link,cell_area_um2,9735.33
cxl_link,core_area_um2,15492.7
cxl_link,die_area_um2,45916.5
cxl_link,excepted_endpoints,0
cxl_link,exceptions,2
cxl_link,hold_slack_ns,0.008195
cxl_link,period_ns,0.888888
cxl_link,power_mw,155.464
cxl_link,setup_slack_ns,0.039859
cxl_link,synth_cells,47108
cxl_link,timed_endpoints,48812
cxl_link,wire_length_um,801680
