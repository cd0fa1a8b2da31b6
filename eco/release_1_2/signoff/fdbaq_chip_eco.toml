include = ["signoff/fdbaq_chip.limits.toml", "signoff/fdbaq_chip_setup.toml"]
design = "build/eco/design.json"
patience = 4

# the metal change on release 1.1's final database, and the patched RTL's synthesis
[vars]
base = "build/flow/results/ihp-sg13g2/fdbaq_chip/base"
results = "build/eco/results"

[files]
synth = "build/eco/synth/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# release 1.2 changes metal and vias up to Metal4 alone, on release 1.1's cells and places
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only revision: the masks from Activ to Metal1's cells and everything from Via4 up are release 1.1's"

# the metal change adds, removes, moves and resizes no cell, and re-routes the revision bit and the two antenna nets alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

# release 1.2's hand-off views
[[rebuilt]]
committed = "views/*.lef"
built = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/eco/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/eco/views/*.sdc"

[[rebuilt]]
committed = "views/fdbaq_chip_pads.txt"
built = "build/eco/views/fdbaq_chip_pads.txt"
