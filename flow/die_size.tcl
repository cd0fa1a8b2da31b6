# the die is the larger of what the pad map needs and what the cells need at the target
# utilization, or the fixed outline of FIXED_DIE_SIZE; flops are counted at the size of their scan twins, which replace them before
# the grid is built, and synthesis buffers are left out, since they are removed next
set block [ord::get_db_block]
set db [ord::get_db]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE" || [string match sg13g2_buf_* $name]} {
    continue
  }
  if {[regsub {^sg13g2_df} $name sg13g2_sdf twin_name] && [set twin [$db findMaster $twin_name]] ne "NULL"} {
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {$::env(CORE_UTIL_TARGET) / 100.0}]
set core_for_cells [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# pad rows
set pitch $::env(PAD_PITCH)
set gap $::env(SUPPLY_PAD_GAP)
set ring_space $::env(CORE_RING_SPACE)
set pad_row [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH)}]
set keepout_share [expr {sqrt($::env(KEEPOUT_FRACTION))}]
set sides {}
set map [open $::env(PAD_MAP)]
foreach line [split [read $map] "\n"] {
  if {[llength $line] == 2} {
    dict lappend sides [lindex $line 0] [lindex $line 1]
  }
}
close $map

# the north and east rows end where they would face the keep-out, whose edges lie on the row
# and site grid, the south and west rows at the corners
set row_lengths {}
dict for {side pads} $sides {
  set length 0.0
  set previous ""
  foreach pad $pads {
    set master [[[$block findInst $pad] getMaster] getName]
    set supply [regexp {IOPad(IO)?V(dd|ss)$} $master]
    if {$supply && $previous eq "supply"} {
      set length [expr {$length + $gap}]
    }
    set previous [expr {$supply ? "supply" : "signal"}]
    set length [expr {$length + $pitch}]
  }
  dict set row_lengths $side $length
  puts [format "die size: %-5s %2d pads in %7.1f um" $side [llength $pads] $length]
}

set margin [expr {$pad_row + $ring_space}]
set margin_x [expr {ceil($margin / 0.48) * 0.48}]
set margin_y [expr {ceil($margin / 0.42) * 0.42}]

# an even core side leaves even gaps in the pad rows, which 2, 10, 20 and 50 um fillers close;
# the 1 um filler breaks the latch-up tie rule and the 5 um one leaves odd remainders
set core [expr {2 * int(ceil($core_for_cells / 2.0))}]
set limit "cells"
# a fixed outline (FIXED_DIE_SIZE, in um) is taken as it is, as long as the pads fit it and the
# cells stay within CORE_UTIL_LIMITS; the loop below then runs once, to check the pads
set fixed [expr {[info exists ::env(FIXED_DIE_SIZE)] && $::env(FIXED_DIE_SIZE) ne ""}]
if {$fixed} {
  set core [expr {$::env(FIXED_DIE_SIZE) - 2 * $margin}]
  if {$core != int($core) || int($core) % 2 != 0} {
    utl::error FLW 961 "die size: a $::env(FIXED_DIE_SIZE) um die leaves a core of $core um, not an even number of um"
  }
  set core [expr {int($core)}]
  set limit "fixed outline"
  set fixed_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core * $core)}]
  lassign $::env(CORE_UTIL_LIMITS) low high
  if {$fixed_utilization < $low || $fixed_utilization > $high} {
    utl::error FLW 962 [format "die size: the cells fill %.1f%% of a %d um core, outside %s%% to %s%%" \
      $fixed_utilization $core $low $high]
  }
}
while 1 {
  set die [expr {$core + 2 * $margin}]
  set width [expr {floor(($die - 2 * $margin_x) / 0.48) * 0.48}]
  set height [expr {floor(($die - 2 * $margin_y) / 3.78) * 3.78}]
  set keepout [expr {$keepout_share * $width}]
  set keepout_x [expr {$margin_x + floor(($width - $keepout) / 0.48) * 0.48}]
  set keepout_y [expr {$margin_y + floor(($height - $keepout) / 3.78) * 3.78}]
  set fits [expr {$die - 2 * $pad_row >= max([dict get $row_lengths south], [dict get $row_lengths west])
    && $pad_row + [dict get $row_lengths north] <= $keepout_x
    && $pad_row + [dict get $row_lengths east] <= $keepout_y}]
  if {$fits} {
    break
  }
  if {$fixed} {
    utl::error FLW 963 "die size: the pads do not fit a $die um die"
  }
  set limit "pads"
  incr core 2
}
puts [format "die size: cells %.0f um2, macros %.0f um2, core at least %.1f um at %s%%" \
  $cell_area $macro_area $core_for_cells $::env(CORE_UTIL_TARGET)]
puts [format "die size: core %d um, die %d um, limited by the %s" $core $die $limit]
if {$fixed} {
  puts [format "die size: the cells fill %.2f%% of the core" $fixed_utilization]
}

set ::env(DIE_AREA) "0 0 $die $die"
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$die - $margin_x}] [expr {$die - $margin_y}]]

# the downlink select delay line is built of delay cells, which the buffer removal after this
# hook would take out
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# the die revision's tie cells stay where a metal-only change can find them: the tie fanout repair
# would put a new tie at each load and drop the tie of the other value, which has none
foreach inst [$block getInsts] {
  if {[string match *u_revision* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
