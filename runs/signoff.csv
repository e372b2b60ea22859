name,figure,value
odtu_slice,bench_rx_gbps,414.59
odtu_slice,bench_tx_gbps,418.84
odtu_slice,cell_area_um2,11038.8
odtu_slice,core_area_um2,22059.9
odtu_slice,die_area_um2,22708.8
odtu_slice,excepted_endpoints,0
odtu_slice,exceptions,4
odtu_slice,hold_slack_ns,-0.01027
odtu_slice,period_ns,1
odtu_slice,power_mw,34.7417
odtu_slice,setup_slack_ns,-0.054374
odtu_slice,synth_cells,67849
odtu_slice,timed_endpoints,56734
odtu_slice,wire_length_um,539458
