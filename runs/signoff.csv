name,figure,value
fdbaq_chip,bench_rx_msps,100
fdbaq_chip,cell_area_um2,931119
fdbaq_chip,core_area_um2,3.06877e+06
fdbaq_chip,die_area_um2,6.0713e+06
fdbaq_chip,excepted_endpoints,17342
fdbaq_chip,exceptions,26
fdbaq_chip,hold_slack_ns,0.058101
fdbaq_chip,max_delays_ns,8.333
fdbaq_chip,multicycles,7
fdbaq_chip,period_ns,8.333
fdbaq_chip,power_mw,139.941
fdbaq_chip,setup_slack_ns,-0.061842
fdbaq_chip,synth_cells,47154
fdbaq_chip,timed_endpoints,71090
fdbaq_chip,wire_length_um,3.58564e+06
