# SRAM pins all lie on one edge, so the macros stand in facing pairs: the lower macro MX with its
# pins up, the upper one R0 with its pins down, and each pair's channel opens sideways onto the
# logic that it serves. No macro row spans the standard-cell region
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
set site 0.48
set row 3.78

proc macro_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-45s %-4s x %8.2f to %8.2f  y %8.2f to %8.2f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}

proc on_grid {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# keep-out corner, on the row grid
set keepout [expr {sqrt($::env(KEEPOUT_FRACTION)) * ($x1 - $x0)}]
set keepout_y [expr {$y0 + floor(($y1 - $y0 - $keepout) / $row) * $row}]

# output banks: one column flush with the south core edge, below the keep-out, two pairs back to
# back. The east corridor beside it holds the east pads' output muxes and the clock entry
set bank [[macro_named {u_xbar.u_bank0.u_macro$}] getMaster]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set bank_x [expr {$x0 + floor(($x1 - $x0 - $::env(EAST_CORRIDOR) - $bank_width) / $site) * $site}]
set channel [on_grid $::env(BANK_CHANNEL) $row]
set pair [on_grid [expr {2 * $bank_height + $channel}] $row]
set column_top [expr {$y0 + 2 * $pair}]
if {$column_top + $::env(MACRO_HALO) > $keepout_y} {
  utl::error FLW 902 [format "the bank column ends at %.2f um, inside the keep-out's halo at %.2f um" $column_top $keepout_y]
}
puts [format "macro: bank column x %.2f, channels %.2f um, east corridor %.2f um, %.2f um below the keep-out" \
  $bank_x $channel [expr {$x1 - $bank_x - $bank_width}] [expr {$keepout_y - $column_top}]]
set bank_y $y0
foreach {lower upper} {u_bank0 u_bank1 u_bank2 u_bank3} {
  place_at [macro_named "u_xbar.$lower.u_macro\$"] $bank_x $bank_y MX
  place_at [macro_named "u_xbar.$upper.u_macro\$"] $bank_x [expr {$bank_y + $pair - $bank_height}] R0
  set bank_y [expr {$bank_y + $pair}]
}

# block buffers and map banks: a column of three pairs flush with the west core edge, channel 0's
# lowest, starting BUFFER_COLUMN_Y above the south edge so that the receive cluster keeps the
# corner between the south and west receive pads
set buffer [[macro_named {u_chan0.u_bbuf.u_ram.u_macro$}] getMaster]
set buffer_height [ord::dbu_to_microns [$buffer getHeight]]
set buffer_pair [on_grid [expr {2 * $buffer_height + $::env(BUFFER_CHANNEL)}] $row]
set buffer_y [expr {$y0 + [on_grid $::env(BUFFER_COLUMN_Y) $row]}]
foreach {lower upper} {
  {u_chan0.u_bbuf.u_ram.u_macro$} {u_chan0.u_alloc.u_map0.u_macro$}
  {u_chan0.u_alloc.u_map1.u_macro$} {u_chan1.u_alloc.u_map1.u_macro$}
  {u_chan1.u_alloc.u_map0.u_macro$} {u_chan1.u_bbuf.u_ram.u_macro$}
} {
  place_at [macro_named $lower] $x0 $buffer_y MX
  place_at [macro_named $upper] $x0 [expr {$buffer_y + $buffer_pair - $buffer_height}] R0
  set buffer_y [expr {$buffer_y + $buffer_pair}]
}
