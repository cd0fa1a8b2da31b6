name,figure,value
fdbaq_chip,bench_rx_msps,100
