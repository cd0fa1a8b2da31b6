# high-fanout nets get trees of buffers by gain before the flow's own repair: the timing-driven
# placer's buffers had built the core reset as a chain, each buffer driving seven loads and the
# next buffer, twelve deep across the core (9.25 ns from rst_n to the last reset pins once routed).
# At placement this took the latest reset arrival from 6.4 to 3.7 ns and the worst setup slack
# before the tree from -1.13 to -0.25 ns
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set placed [get_cells -quiet place*]
if {[llength $placed] > 0} {
  remove_buffers {*}[lmap cell $placed {get_full_name $cell}]
}
repair_design -buffer_gain 4.0 -verbose
