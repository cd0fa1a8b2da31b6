# the core ring is joined to the ten core supply pads by straps of our own: pdngen's pad
# connection reaches every cell of the pad ring on the east and west and none on the north and
# south. VDD is the outer ring and meets the TopMetal2 pin of each VDD pad; VSS, the inner ring,
# meets the TopMetal1 bus of each VSS pad. Straps keep 3 um from the other net's shapes.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set clearance [ord::microns_to_dbu 3.0]
set die [$block getDieArea]

# the widest part of the span along the side that is clear of the other net on this layer
proc clear_span {block layer net span across vertical clearance} {
  lassign $span low high
  lassign $across near far
  set cuts {}
  foreach other [$block getNets] {
    if {$other eq $net || [$other getSigType] ni {POWER GROUND}} continue
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$vertical} {
          set along [list [$box xMin] [$box xMax]]
          set side [list [$box yMin] [$box yMax]]
        } else {
          set along [list [$box yMin] [$box yMax]]
          set side [list [$box xMin] [$box xMax]]
        }
        if {[lindex $side 0] - $clearance < $far && $near < [lindex $side 1] + $clearance} {
          lappend cuts [list [expr {[lindex $along 0] - $clearance}] [expr {[lindex $along 1] + $clearance}]]
        }
      }
    }
  }
  set best {0 0}
  set start $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_high <= $start || $cut_low >= $high} continue
    if {$cut_low - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $cut_low]
    }
    set start [expr {max($start, $cut_high)}]
  }
  if {$high - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $high]
  }
  return $best
}

# TopVia2 cuts already in the block, the pdngen ring and stripe vias among them
set cuts {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set shape [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      lassign [$box getViaXY] x y
      foreach cut [$shape getBoxes] {
        if {[[$cut getTechLayer] getName] ne "TopVia2"} continue
        lappend cuts [list [expr {$x + ([$cut xMin] + [$cut xMax]) / 2}] [expr {$y + ([$cut yMin] + [$cut yMax]) / 2}]]
      }
    }
  }
}

# a cut closer than the TopVia2 spacing to one already there is left out: the pdngen vias
# where a mesh stripe meets the ring sit off this pitch and would merge with the array
proc via_array {swire via x0 y0 x1 y1} {
  upvar 1 cuts cuts
  set pitch [ord::microns_to_dbu 1.96]
  set inset [ord::microns_to_dbu 1.0]
  set width [ord::microns_to_dbu 0.9]
  set space [ord::microns_to_dbu 1.06]
  set reach [expr {$width + $space}]
  set nearby {}
  foreach cut $cuts {
    lassign $cut x y
    if {$x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
      lappend nearby $cut
    }
  }
  for {set x [expr {$x0 + $inset}]} {$x <= $x1 - $inset} {incr x $pitch} {
    for {set y [expr {$y0 + $inset}]} {$y <= $y1 - $inset} {incr y $pitch} {
      set clear 1
      foreach cut $nearby {
        set gap_x [expr {max(abs($x - [lindex $cut 0]) - $width, 0)}]
        set gap_y [expr {max(abs($y - [lindex $cut 1]) - $width, 0)}]
        if {$gap_x * $gap_x + $gap_y * $gap_y < $space * $space} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        lappend nearby [list $x $y]
        lappend cuts [list $x $y]
      }
    }
  }
}

# ring segments of each net, one per side
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      if {[$box getDX] > [$box getDY]} {
        set side [expr {[$box yMin] > [$die yCenter] ? "north" : "south"}]
      } else {
        set side [expr {[$box xMin] > [$die xCenter] ? "east" : "west"}]
      }
      dict set ring $name $side $box
    }
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set net [$block findNet $name]
  set pad [$inst getBBox]
  set x [expr {([$pad xMin] + [$pad xMax]) / 2}]
  set y [expr {([$pad yMin] + [$pad yMax]) / 2}]
  set reach [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
  set side [lindex {west east south north} [lsearch $reach [tcl::mathfunc::min {*}$reach]]]
  set vertical [expr {$side in {north south}}]
  set segment [dict get $ring $name $side]

  # the VDD pin lies 23.5 to 38.5 um into the pad on TopMetal2, the VSS bus 2 to 20 um on TopMetal1
  if {$name eq "VDD"} {
    set depth [ord::microns_to_dbu 38.5]
    set margin [ord::microns_to_dbu 7.5]
    set layer $top2
  } else {
    set depth [ord::microns_to_dbu 20.0]
    set margin [ord::microns_to_dbu 5.0]
    set layer [expr {$vertical ? $top1 : $top2}]
  }
  switch $side {
    north { set across [list [$segment yMin] [expr {[$pad yMin] + $depth}]] }
    south { set across [list [expr {[$pad yMax] - $depth}] [$segment yMax]] }
    east { set across [list [$segment xMin] [expr {[$pad xMin] + $depth}]] }
    west { set across [list [expr {[$pad xMax] - $depth}] [$segment xMax]] }
  }
  if {$vertical} {
    set span [list [expr {[$pad xMin] + $margin}] [expr {[$pad xMax] - $margin}]]
  } else {
    set span [list [expr {[$pad yMin] + $margin}] [expr {[$pad yMax] - $margin}]]
  }
  set span [clear_span $block $layer $net $span $across $vertical $clearance]
  if {[lindex $span 1] - [lindex $span 0] < [ord::microns_to_dbu 10.0]} {
    utl::error FLW 911 "no room for a strap from the $name ring to [$inst getName]"
  }
  lassign $across near far

  # TopMetal wider than 30 um needs slits, so a wide span gets parallel straps of at most
  # 30 um; the TopMetal2 gap is the 5 um its wide-line spacing asks for on runs over 50 um
  set widest [ord::microns_to_dbu 30.0]
  set gap [ord::microns_to_dbu [expr {$layer eq $top2 ? 5.0 : 2.0}]]
  lassign $span low high
  set count [expr {($high - $low + $gap + $widest + $gap - 1) / ($widest + $gap)}]
  set width [expr {($high - $low - ($count - 1) * $gap) / $count / 10 * 10}]
  set swire [odb::dbSWire_create $net ROUTED]
  for {set strap 0} {$strap < $count} {incr strap} {
    set strap_low [expr {$low + $strap * ($width + $gap)}]
    set strap_high [expr {$strap_low + $width}]
    if {$vertical} {
      odb::dbSBox_create $swire $layer $strap_low $near $strap_high $far STRIPE
    } else {
      odb::dbSBox_create $swire $layer $near $strap_low $far $strap_high STRIPE
    }

    # vias where the strap changes layer: at the ring, and at the VSS bus on the east and west
    if {$layer ne [$segment getTechLayer]} {
      if {$vertical} {
        via_array $swire $via $strap_low [$segment yMin] $strap_high [$segment yMax]
      } else {
        via_array $swire $via [$segment xMin] $strap_low [$segment xMax] $strap_high
      }
    }
    if {$name eq "VSS" && !$vertical} {
      set bus [ord::microns_to_dbu 18.0]
      if {$side eq "east"} {
        via_array $swire $via [expr {$far - $bus}] $strap_low $far $strap_high
      } else {
        via_array $swire $via $near $strap_low [expr {$near + $bus}] $strap_high
      }
    }
  }
  puts [format "pad strap: %s %s %s, %d of %.2f um" [$inst getName] $name [$layer getName] $count [ord::dbu_to_microns $width]]
}
