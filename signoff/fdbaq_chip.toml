include = ["signoff/fdbaq_chip.limits.toml", "signoff/fdbaq_chip_setup.toml"]
design = "design.json"
patience = 4

# the flow's results; another run's folder is given by -D results=...
[vars]
results = "build/flow/results/ihp-sg13g2/fdbaq_chip/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The committed views are release 1.2's, which signoff/fdbaq_chip_eco.toml compares. This base is
# release 1.1, whose views are those of its own commit.
