set clk_period 8.333
set rx_clk_period 10.0
set dl_clk_period 20.0
set crossing_bound 8.333

source constraints/clocks.sdc

# functional mode: scan and its bypasses are off
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan chains are not shifting
set_case_analysis 0 [get_ports scan_en]

source constraints/interfaces.sdc
source constraints/crossings.sdc
source constraints/ports.sdc

# scan inputs
# each chain takes its scan input through a buffer of its own, which feeds only the chain's first
# scan input, unselected while scan_en is low in this mode
set_disable_timing [get_cells {u_core.u_scan_in_*}]
