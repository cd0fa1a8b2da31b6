name,figure,value
fdbaq_chip,bench_rx_msps,100
fdbaq_chip,cell_area_um2,953890
fdbaq_chip,core_area_um2,3.06961e+06
fdbaq_chip,die_area_um2,6.72884e+06
fdbaq_chip,excepted_endpoints,17704
fdbaq_chip,exceptions,26
fdbaq_chip,hold_slack_ns,-0.670181
fdbaq_chip,max_delays_ns,8.333
fdbaq_chip,multicycles,7
fdbaq_chip,period_ns,8.333
fdbaq_chip,power_mw,143.482
fdbaq_chip,setup_slack_ns,-4.20717
fdbaq_chip,synth_cells,47154
fdbaq_chip,timed_endpoints,71271
fdbaq_chip,wire_length_um,5.4884e+06
