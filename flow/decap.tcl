# Decoupling cells go in once global routing and its repairs are done, before the detailed route,
# since the kit's decap cells break the Metal1 rules when the filler step puts them beside routed
# cells. They stand LOCKED, so that the ECO stage's filler removal keeps them. Every gap between
# cells keeps sites at both ends for the ECO's hold buffers, sized drivers and diodes, gaps next to
# an SRAM pin register stay empty, and where few flops and clock cells switch a third of each gap
# stays free as well.
source [file dirname [info script]]/connect.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set end_sites $::env(DECAP_END_SITES)
set tile [ord::microns_to_dbu 40]
set decap_8 [$db findMaster sg13g2_decap_8]
set decap_4 [$db findMaster sg13g2_decap_4]
set sites_8 [expr {[$decap_8 getWidth] / $site}]
set sites_4 [expr {[$decap_4 getWidth] / $site}]

# cells by row, SRAM pin registers, and flops and clock cells by tile
set occupied {}
set registers {}
set switching {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isPad] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
  if {[$inst getPlacementStatus] eq "FIRM" && [$master findMTerm CLK] ne "NULL"} {
    dict lappend registers [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set clocked [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GCLK] ne "NULL"}]
  if {!$clocked} {
    set output [$inst findITerm X]
    set clocked [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
  }
  if {$clocked} {
    dict incr switching "[expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]"
  }
}
set blocked [lmap blockage [$block getBlockages] {$blockage getBBox}]

# a tile with at least the median count of the tiles that have any is a switching tile
set counts [lsort -integer [dict values $switching]]
set median [lindex $counts [expr {[llength $counts] / 2}]]

proc touches {spans x0 x1} {
  foreach span $spans {
    if {[lindex $span 0] <= $x1 && $x0 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# free gaps of each row, filled from the middle out with decap_8 and one decap_4 at most
set placed 0
set count_8 0
set count_4 0
set free_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set orient [$row getOrient]
  set spans [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
  set beside [expr {[dict exists $registers $y] ? [dict get $registers $y] : {}}]
  foreach other $blocked {
    if {[$other yMin] < $y + $row_height && $y < [$other yMax]} {
      lappend spans [list [$other xMin] [$other xMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set x [$box xMin]
  lappend spans [list [$box xMax] [$box xMax]]
  foreach span $spans {
    lassign $span start end
    set start [expr {min($start, [$box xMax])}]
    set gap [expr {($start - $x) / $site}]
    if {$gap > 0} {
      incr free_sites $gap
    }
    if {$gap > 2 * $end_sites && ![touches $beside $x $start]} {
      set usable [expr {$gap - 2 * $end_sites}]
      set key "[expr {($x + $start) / 2 / $tile}] [expr {$y / $tile}]"
      if {![dict exists $switching $key] || [dict get $switching $key] < $median} {
        set usable [expr {$usable - $gap / 3}]
      }
      set eights [expr {max(0, $usable) / $sites_8}]
      set fours [expr {(max(0, $usable) - $eights * $sites_8) / $sites_4}]
      set cells [concat [lrepeat $eights $decap_8] [lrepeat [expr {min($fours, 1)}] $decap_4]]
      set width [expr {$eights * $sites_8 + min($fours, 1) * $sites_4}]
      set cursor [expr {$x + ($gap - $width) / 2 * $site}]
      foreach master $cells {
        set cell [odb::dbInst_create $block $master decap_$placed]
        $cell setOrient $orient
        $cell setLocation $cursor $y
        $cell setPlacementStatus LOCKED
        incr cursor [$master getWidth]
        incr placed
        if {$master eq $decap_8} {
          incr count_8
        } else {
          incr count_4
        }
      }
    }
    set x [expr {max($x, $end)}]
    if {$x >= [$box xMax]} break
  }
}
global_connect
check_placement
puts [format "decap: %d sg13g2_decap_8 and %d sg13g2_decap_4 in %d free sites" $count_8 $count_4 $free_sites]
