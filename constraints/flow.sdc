set clk_period 8.333
set rx_clk_period 10.0
set dl_clk_period 20.0
set crossing_bound 8.333

source constraints/clocks.sdc

# test_mode and scan_en are left free, so that placement, the clock tree and repair see the scan
# chains and the reset bypass of shift mode together with the functional paths; sign-off holds
# them by case analysis in each mode

source constraints/interfaces.sdc
source constraints/crossings.sdc
source constraints/ports.sdc

# scan ports
# the chains on clk and rx_clk reach the downlink outputs only through the scan-out muxes, which
# test_mode selects; shift mode times them against their own clocks
set_false_path -from [get_clocks {clk rx_clk}] -to [get_ports {dl_data[*]}]
# the receive inputs reach clk and dl_clk flops only through the scan-in buffers, which the
# functional modes disable; shift mode times them against those clocks, as below
set_false_path -from [get_clocks rx_clk] -through [get_ports {rx_i0[*]}] -to [get_clocks {clk dl_clk}]
# the tester changes the scan inputs at the shift clock's edge, so their hold is repaired here
set_input_delay -clock clk -min 0.0 -add_delay [get_ports {rx_i0[0] rx_i0[1] rx_i0[2] rx_i0[3] rx_i0[4] rx_i0[5]}]
set_input_delay -clock dl_clk -min 0.0 -add_delay [get_ports {rx_i0[7]}]

# downlink outputs
# with both corners in one session the forwarded clock's latency mixes them, and repair then
# strips the select delay line; the outputs are balanced by hand and judged one corner at a time
set_false_path -to [get_ports {dl_valid dl_data[*]}]

# a tighter slew bound than the cells' own 2.5 ns for the flow's repairs only: routed wires came
# out several times longer than placement estimated on the nets that cross the bank rows
set_max_transition 1.0 [current_design]
