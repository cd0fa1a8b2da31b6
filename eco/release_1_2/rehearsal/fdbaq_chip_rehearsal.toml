include = ["signoff/fdbaq_chip.limits.toml", "signoff/fdbaq_chip_setup.toml"]
design = "build/rehearsal/design.json"
patience = 4

# release 1.2's metal change with the rehearsal's spare inverter, on release 1.1's final
# database, and the scratch RTL's synthesis
[vars]
base = "build/flow/results/ihp-sg13g2/fdbaq_chip/base"
results = "build/rehearsal/results"

[files]
synth = "build/rehearsal/synth/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only revision: the masks from Activ to Metal1's cells and everything from Via4 up are release 1.1's"

# no cell added, removed, moved or resized; release 1.2's three nets, the spare's input and
# output nets and its tie net re-routed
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
max = 6
