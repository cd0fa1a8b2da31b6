# rows stop 40 um short of every macro, and none enter the keep-out or the column gaps
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
set site 0.48
set row 3.78

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# keep-out corner: no rows, no cells and no Metal1 to Metal5 shapes
set keepout [expr {sqrt($::env(KEEPOUT_FRACTION)) * ($x1 - $x0)}]
set keepout_x [ord::microns_to_dbu [expr {$x0 + floor(($x1 - $x0 - $keepout) / $site) * $site}]]
set keepout_y [ord::microns_to_dbu [expr {$y0 + floor(($y1 - $y0 - $keepout) / $row) * $row}]]
# the row under the keep-out goes too: its top rail would straddle the keep-out's Metal1
# obstruction, which trims it and leaves that row's cells without supply
set clear_y [expr {$keepout_y - [ord::microns_to_dbu $row]}]
foreach one [$block getRows] {
  set box [$one getBBox]
  if {[$box yMin] < $clear_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site_master [$one getSite]
  set name [$one getName]
  set origin [$one getOrigin]
  set orient [$one getOrient]
  set sites [expr {($keepout_x - [$box xMin]) / [$site_master getWidth]}]
  odb::dbRow_destroy $one
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site_master getWidth]
  }
}
odb::dbBlockage_create $block $keepout_x $keepout_y [$core xMax] [$core yMax]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $keepout_x $keepout_y [$core xMax] [$core yMax]
}
puts [format "keep-out: x from %.2f, y from %.2f, %.1f%% of the core" [ord::dbu_to_microns $keepout_x] \
  [ord::dbu_to_microns $keepout_y] [expr {100.0 * ([$core xMax] - $keepout_x) * ([$core yMax] - $keepout_y) / [$core dx] / [$core dy]}]]

# column gaps between macros of one row carry buses only
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getBBox]
  }
}
foreach left $macros {
  set nearest ""
  foreach right $macros {
    set gap [expr {[$right xMin] - [$left xMax]}]
    if {[$left yMin] == [$right yMin] && $gap > 0 && ($nearest eq "" || $gap < [$nearest xMin] - [$left xMax])} {
      set nearest $right
    }
  }
  if {$nearest ne ""} {
    odb::dbBlockage_create $block [$left xMax] [$left yMin] [$nearest xMin] [$left yMax]
  }
}

# bank channel: only the banks' own registers, their hold cells and collars belong here. A
# partial blockage hides a third of it from global placement, which then fills its rows to about
# 40% instead of the 60% it packs elsewhere; the detailed placer cannot legalize around a partial
# blockage, so it is removed before that step
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend banks [$inst getBBox]
  }
}
set lower [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $banks] 0]
set upper [lindex [lsort -command {apply {{a b} {expr {[$b yMin] - [$a yMin]}}}} $banks] 0]
set channel [odb::dbBlockage_create $block [$core xMin] [$lower yMax] [$core xMax] [$upper yMin]]
$channel setMaxDensity 66.7
