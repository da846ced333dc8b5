name,figure,value
cxl_link,bench_cycles,2868
cxl_link,bench_latency_rx_cycles,3
cxl_link,bench_latency_tx_cycles,5
cxl_link,bench_rx_mflit_per_s,281.25
cxl_link,bench_tx_mflit_per_s,281.25
cxl_link,cell_area_um2,10374
cxl_link,core_area_um2,31657.3
cxl_link,die_area_um2,47344.6
cxl_link,excepted_endpoints,0
cxl_link,exceptions,2
cxl_link,hold_slack_ns,0.007893
cxl_link,period_ns,0.888888
cxl_link,power_mw,150.507
cxl_link,setup_slack_ns,0.045192
cxl_link,synth_cells,50527
cxl_link,timed_endpoints,51084
cxl_link,wire_length_um,886835
cxl_link-b0,bench_cycles,2868
cxl_link-b0,bench_latency_rx_cycles,3
cxl_link-b0,bench_latency_tx_cycles,5
cxl_link-b0,bench_rx_mflit_per_s,281.25
cxl_link-b0,bench_tx_mflit_per_s,281.25
cxl_link-b0,cell_area_um2,10468.1
cxl_link-b0,core_area_um2,31657.3
cxl_link-b0,die_area_um2,47344.6
cxl_link-b0,excepted_endpoints,0
cxl_link-b0,exceptions,2
cxl_link-b0,hold_slack_ns,0.003469
cxl_link-b0,period_ns,0.888888
cxl_link-b0,power_mw,150.526
cxl_link-b0,setup_slack_ns,0.044345
cxl_link-b0,synth_cells,68054
cxl_link-b0,timed_endpoints,51084
cxl_link-b0,wire_length_um,887438
cxl_link-b1,bench_cycles,2868
cxl_link-b1,bench_latency_rx_cycles,3
cxl_link-b1,bench_latency_tx_cycles,5
cxl_link-b1,bench_rx_mflit_per_s,281.25
cxl_link-b1,bench_tx_mflit_per_s,281.25
cxl_link-b1,cell_area_um2,10468.1
cxl_link-b1,core_area_um2,31657.3
cxl_link-b1,die_area_um2,47344.6
cxl_link-b1,excepted_endpoints,0
cxl_link-b1,exceptions,2
cxl_link-b1,hold_slack_ns,0.003484
cxl_link-b1,period_ns,0.888888
cxl_link-b1,power_mw,150.531
cxl_link-b1,setup_slack_ns,0.044526
cxl_link-b1,synth_cells,50650
cxl_link-b1,timed_endpoints,51086
cxl_link-b1,wire_length_um,887912
cxl_link-fast,bench_cycles,2868
cxl_link-fast,bench_latency_rx_cycles,3
cxl_link-fast,bench_latency_tx_cycles,5
cxl_link-fast,bench_rx_mflit_per_s,312.5
cxl_link-fast,bench_tx_mflit_per_s,312.5
cxl_link-fast,cell_area_um2,10919.5
cxl_link-fast,core_area_um2,31657.3
cxl_link-fast,die_area_um2,47344.6
cxl_link-fast,excepted_endpoints,0
cxl_link-fast,exceptions,2
cxl_link-fast,hold_slack_ns,0.001826
cxl_link-fast,period_ns,0.8
cxl_link-fast,power_mw,164.121
cxl_link-fast,setup_slack_ns,0.054324
cxl_link-fast,synth_cells,50972
cxl_link-fast,timed_endpoints,51088
cxl_link-fast,wire_length_um,903423
