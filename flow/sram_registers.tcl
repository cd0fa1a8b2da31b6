# Each SRAM data, address and control pin has one register, which has one load or driver on each
# side of it, so global placement would leave it anywhere along the channel. Such registers are
# fixed here in the rows nearest their pin, in pin order, at half the row's width, so that the
# hold delay cells that repair adds later find room beside them. A register that serves pins of
# several macros (the BIST sequencer's broadcasts) is left to the placer
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set depth $::env(SRAM_REGISTER_ROWS)

proc is_register {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# registers on each macro's pins
set owners {}
set targets {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  foreach term [$macro getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$term getMTerm] getName]]} continue
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ![is_register $inst]} continue
      if {[$term isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        dict lappend owners [$inst getName] $macro
        dict lappend targets [$inst getName] $x
      }
    }
  }
}

# one macro's registers, sorted by pin position
set groups {}
dict for {name macros} $owners {
  if {[llength [lsort -unique $macros]] > 1} continue
  set positions [dict get $targets $name]
  set x [expr {([tcl::mathfunc::min {*}$positions] + [tcl::mathfunc::max {*}$positions]) / 2}]
  dict lappend groups [lindex $macros 0] [list $x [$block findInst $name]]
}

set fixed 0
set worst 0
dict for {macro entries} $groups {
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]

  # the channel rows nearest the pin edge, beyond the halo
  set rows {}
  foreach one [$block getRows] {
    set area [$one getBBox]
    if {[$area xMax] <= [$box xMin] || [$area xMin] >= [$box xMax]} continue
    if {$pins_up} {
      set distance [expr {[$area yMin] - [$box yMax] - $halo}]
    } else {
      set distance [expr {[$box yMin] - $halo - [$area yMax]}]
    }
    if {$distance >= 0} {
      lappend rows [list $distance $one]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$depth - 1}]]
  if {[llength $rows] < $depth} {
    utl::error FLW 941 "[$macro getName] has [llength $rows] rows beside its pins, [expr {$depth}] wanted"
  }
  set free {}
  foreach entry $rows {
    lappend free [expr {max([[[lindex $entry 1] getBBox] xMin], [$box xMin])}]
  }

  # each register goes to the row and place nearest its pin, leaving a register's width free after it
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry x inst
    set width [[$inst getMaster] getWidth]
    set best ""
    set index 0
    foreach row_entry $rows {
      lassign $row_entry distance one
      set area [$one getBBox]
      set site [[$one getSite] getWidth]
      set left [expr {max($x - $width / 2, [lindex $free $index])}]
      set left [expr {[$area xMin] + int(ceil(double($left - [$area xMin]) / $site)) * $site}]
      set cost [expr {abs($left + $width / 2 - $x) + $distance}]
      if {$left + $width <= [$area xMax] && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $index $left $one]
      }
      incr index
    }
    if {$best eq ""} {
      utl::error FLW 942 "no room for [$inst getName] beside [$macro getName], which has [llength $entries] registers"
    }
    lassign $best cost index left one
    lset free $index [expr {$left + 2 * $width}]
    $inst setOrient [$one getOrient]
    $inst setLocation $left [[$one getBBox] yMin]
    $inst setPlacementStatus FIRM
    set worst [expr {max($worst, $cost)}]
    incr fixed
  }
}
puts [format "sram registers: %d registers fixed beside %d macros, %d shared ones left to the placer, up to %.1f um from their pins" \
  $fixed [dict size $groups] [expr {[dict size $owners] - $fixed}] [ord::dbu_to_microns $worst]]
