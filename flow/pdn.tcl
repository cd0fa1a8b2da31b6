# strap sizes come from the Via1 cuts under each TopMetal1 strap, which limit the current a
# via stack can pass down to the Metal1 rails:
#   Via1 carries 0.4 mA/um2 of cut area, 14.4 uA per 0.19 um cut, 10.1 uA at 70%
#   the via rule puts 13 cuts under a 5.6 um strap on a 0.44 um rail, 131 uA
#   a stack's current grows with the strap pitch; at a 60 um pitch the fifth pass's hottest stack
#   carried 1.748 times that at 1.25 times the workload's power, so the pitch is at most 34 um
# the straps stand 30 um apart; their stacks then take 19% of the Metal2 and Metal4 tracks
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
# The rails stop at the core edge. Joined to the ring, the rail's end took current from the ring
# beside a supply pad into the mesh, 1.151 times the bound on the Via1 array at a west rail end
# (run seventh-pass), while the stacks under the straps carry the rail's own cells only
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.6 -pitch 30.0 -offset 15.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 180.0 -offset 90.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins, tied up to TopMetal1. The hot Via4
# arrays sit on the strap nearest the south VSS pad, where bank 0's VSS! current leaves for the
# pad's own TopMetal1 strap, and they carried 1.571 times the bound at a 40 um pitch and 1.588 at
# 20 um (runs sixth-pass and eighth-pass). The pitch does not set that share; the cuts do. A 6 um
# strap doubles the cuts of each array to 72. On the placed database with the same power the worst
# Via4 is then a rail stack's at 0.748 of the bound, and the SRAM arrays lie below it
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -orient {R0 MX MY R180} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 6.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
