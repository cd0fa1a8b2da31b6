# parasitics of the routed database for the ECO stage, in a session of its own: extraction
# reorders every net's wire, and the detailed router cannot read back the reordered access to
# the off-grid SRAM pins (DRT-1010, non-orthogonal wire)
read_db $::env(RESULTS_DIR)/5_route.odb
set_thread_count $::env(NUM_CORES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
puts "eco extraction: done"
