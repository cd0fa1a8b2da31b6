name,figure,value
fdbaq_chip,bench_rx_msps,100
fdbaq_chip,cell_area_um2,990203
fdbaq_chip,core_area_um2,3.08213e+06
fdbaq_chip,core_power_mw,43.7365
fdbaq_chip,die_area_um2,6.09102e+06
fdbaq_chip,excepted_endpoints,18956
fdbaq_chip,exceptions,26
fdbaq_chip,hold_slack_ns,0.057127
fdbaq_chip,max_delays_ns,8.333
fdbaq_chip,multicycles,7
fdbaq_chip,period_ns,8.333
fdbaq_chip,power_mw,110.468
fdbaq_chip,setup_slack_ns,0.325109
fdbaq_chip,synth_cells,50057
fdbaq_chip,timed_endpoints,78125
fdbaq_chip,wire_length_um,4.03379e+06
fdbaq_chip_eco,bench_rx_msps,100
fdbaq_chip_eco,cell_area_um2,968984
fdbaq_chip_eco,core_area_um2,3.08213e+06
fdbaq_chip_eco,die_area_um2,6.09102e+06
fdbaq_chip_eco,excepted_endpoints,17944
fdbaq_chip_eco,exceptions,26
fdbaq_chip_eco,hold_slack_ns,0.049667
fdbaq_chip_eco,max_delays_ns,8.333
fdbaq_chip_eco,multicycles,7
fdbaq_chip_eco,period_ns,8.333
fdbaq_chip_eco,power_mw,143.32
fdbaq_chip_eco,setup_slack_ns,0.711205
fdbaq_chip_eco,synth_cells,47121
fdbaq_chip_eco,timed_endpoints,73545
fdbaq_chip_eco,wire_length_um,3.68848e+06
