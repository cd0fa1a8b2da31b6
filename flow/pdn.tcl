# strap sizes come from the Via1 cuts under each TopMetal1 strap, which limit the current a
# via stack can pass down to the Metal1 rails:
#   peak 100 mW at 1.2 V is 83 mA a rail, 104 mA at 1.25 times
#   all of it drawn through the rails of the 1.67 mm2 of rows is 0.062 uA/um2, and twice that,
#   0.125 uA/um2, in the bank channel
#   a VDD rail feeds two rows, 7.56 um, so a stack feeds 0.94 uA per um of strap pitch there
#   Via1 carries 0.4 mA/um2 of cut area, 14.4 uA per 0.19 um cut, 10.1 uA at 70%
#   the via rule puts 13 cuts under a 5.6 um strap on a 0.44 um rail, 131 uA
#   so the pitch is at most 139 um; 90 um loads a stack to 85 uA in the bank channel, 42 uA elsewhere
# 1.25 times the workload's current at the second pass reached 390 uA a stack under the clusters of clock
# buffers, so the straps stand 60 um apart and the tree uses smaller buffers
# the TopMetal2 straps and the ring only spread current and are sized for drop, not density
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# core ring, mesh and rails
define_pdn_grid -name core -voltage_domains CORE
# VSS is the inner ring so that both nets can reach their pads' pins without crossing
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 4.0 \
  -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.6 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 180.0 -offset 90.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins, tied up to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -orient {R0 MX MY R180} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
