# The kit's full DRC deck on the chip: the main rules and the extra rules (the kit's
# maximal deck, fill rules included), which the release configuration leaves out at
# this size. Run on its own with --only drc; the release layout's run takes hours.
include = "signoff/fdbaq_chip.limits.toml"
name = "fdbaq_chip_full_drc"
design = "design.json"
patience = 8

[vars]
results = "build/flow/results/ihp-sg13g2/fdbaq_chip/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
