# Spare cells for metal-only changes, placed once global placement has spread the logic. Each
# cluster's gates and tie cells stand FIRM in one row segment, with its two spare flops in another
# segment nearby for the legalizer to settle. Repair takes no spare gate (dont_touch); the flops
# stay free, since a dont_touch sink stops the tree builder. The flops are scan flops of clk like
# every other, so the chain stitcher below takes them in. Sourced by flow/scan_stitch.tcl, whose
# procs it uses.
# hook scripts run inside a proc, and the procs below share these
global spare_rows spare_fixed spare_site spare_pitch
set block [ord::get_db_block]
set db [ord::get_db]
set spare_site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# cluster content: gates at drive 1 or 2, inputs tied high or low
set spare_gates {
  nand2_0 sg13g2_nand2_1 high
  nand2_1 sg13g2_nand2_1 high
  oai21 sg13g2_o21ai_1 high
  inv_0 sg13g2_inv_1 high
  nor2_0 sg13g2_nor2_1 low_0
  nor2_1 sg13g2_nor2_1 low_0
  xor2 sg13g2_xor2_1 low_0
  inv_1 sg13g2_inv_2 low_0
  buf sg13g2_buf_2 low_0
  aoi21 sg13g2_a21oi_1 low_1
  mux2 sg13g2_mux2_1 low_1
}
# eight inputs on each tie, the kit's fanout limit, the flops' data inputs on low_1
set spare_ties {high sg13g2_tiehi L_HI low_0 sg13g2_tielo L_LO low_1 sg13g2_tielo L_LO}
set spare_flop [$db findMaster sg13g2_sdfrbpq_1]
set spare_reach [ord::microns_to_dbu $::env(SPARE_REACH)]
set spare_pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]

# rows, and the boxes of fixed cells in them
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box yMin] [$box xMin] [$box xMax]]
}
set spare_rows [lsort -integer -index 0 $spare_rows]
set row_base [lindex $spare_rows 0 0]
set spare_fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
    for {set y [expr {$row_base + $first * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend spare_fixed $y [list [$box xMin] [$box xMax]]
    }
  }
}

# nearest free segment of a row, on the site grid, to a point
proc free_segment {x y width} {
  set best ""
  set best_distance ""
  foreach row $::spare_rows {
    lassign $row row_y row_x0 row_x1
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $::spare_pitch || ($best_distance ne "" && $dy >= $best_distance)} continue
    set taken [expr {[dict exists $::spare_fixed $row_y] ? [dict get $::spare_fixed $row_y] : {}}]
    set start [expr {$row_x0 + max(0, ($x - $width / 2 - $row_x0) / $::spare_site) * $::spare_site}]
    for {set step 0} {$step < 400} {incr step} {
      set clear 0
      foreach candidate [list [expr {$start + $step * $::spare_site}] [expr {$start - $step * $::spare_site}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} continue
        set clear 1
        foreach span $taken {
          if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set distance [expr {$dy + abs($candidate + $width / 2 - $x)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $candidate $row_y]
            set best_distance $distance
          }
          break
        }
      }
      if {$clear} break
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "no free row segment near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  dict lappend ::spare_fixed [lindex $best 1] [list [lindex $best 0] [expr {[lindex $best 0] + $width}]]
  return $best
}

proc orient_of {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

# a run of cells, fixed side by side from a row segment's west end
proc place_run {cells x y status} {
  set orient [orient_of $y]
  foreach cell $cells {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus $status
    incr x [[$cell getMaster] getWidth]
  }
}

# die revision ties: each bit's driving tie and its spare of the other value abut
set kept {}
set kept_nets {}
set revision {}
foreach inst [$block getInsts] {
  if {[string match *u_revision* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    regsub {u_(value|other)$} [$inst getName] {} bit
    if {[string match *u_value [$inst getName]]} {
      dict set revision $bit [linsert [expr {[dict exists $revision $bit] ? [dict get $revision $bit] : {}}] 0 $inst]
    } else {
      dict lappend revision $bit $inst
    }
  }
}
if {[dict size $revision] != 8} {
  utl::error FLW 941 "found [dict size $revision] die revision bits, not 8"
}
dict for {bit pair} $revision {
  if {[llength $pair] != 2} {
    utl::error FLW 942 "die revision bit $bit has [llength $pair] tie cells"
  }
  set value [lindex $pair 0]
  if {![string match *u_value [$value getName]] || ![string match *u_other [[lindex $pair 1] getName]]} {
    utl::error FLW 943 "die revision bit $bit lacks its driving or its spare tie"
  }
  lassign [$value getLocation] x y
  set width [expr {[[[lindex $pair 0] getMaster] getWidth] + [[[lindex $pair 1] getMaster] getWidth]}]
  place_run $pair {*}[free_segment $x $y $width] FIRM
  foreach inst $pair {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}

# row points on a coarse grid, which every cluster must reach
set points {}
set step_x [ord::microns_to_dbu 20]
foreach row $spare_rows {
  lassign $row y x0 x1
  if {($y - $row_base) / $row_height % 5 != 0} continue
  for {set x $x0} {$x <= $x1} {incr x $step_x} {
    lappend points [list $x [expr {$y + $row_height / 2}]]
  }
}

# cluster sites: a square grid, then the point farthest from every site until all are in reach
set core [$block getCoreArea]
set sites {}
for {set x [expr {[$core xMin] + $spare_pitch / 2}]} {$x < [$core xMax]} {incr x $spare_pitch} {
  for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$y < [$core yMax]} {incr y $spare_pitch} {
    set nearest ""
    set nearest_distance ""
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $point
        set nearest_distance $distance
      }
    }
    if {$nearest ne "" && $nearest_distance < $spare_pitch / 2} {
      lappend sites $nearest
    }
  }
}
set reach {}
foreach point $points {
  set reach_point ""
  foreach site $sites {
    set distance [expr {hypot([lindex $point 0] - [lindex $site 0], [lindex $point 1] - [lindex $site 1])}]
    if {$reach_point eq "" || $distance < $reach_point} {
      set reach_point $distance
    }
  }
  lappend reach $reach_point
}
while {1} {
  set far [lindex [lsort -real -decreasing -indices $reach] 0]
  if {[lindex $reach $far] <= $spare_reach} break
  set site [lindex $points $far]
  lappend sites $site
  set reach [lmap point $points old $reach {expr {min($old, hypot([lindex $point 0] - [lindex $site 0], [lindex $point 1] - [lindex $site 1]))}}]
}

# the core reset and clk as the other clk flops have them, the reset traced back through buffers
proc reset_root {net} {
  while {[set term [driver $net]] ne "" && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
    set net [[[$term getInst] findITerm A] getNet]
  }
  return $net
}
set clk_net [pad_net $block clk]
set resets {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ne "" && [lindex $source 0] == [$clk_net getId] && ![lindex $source 1]} {
    dict incr resets [reset_root [$reset getNet]]
  }
}
set core_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]

# clusters
set count 0
foreach site $sites {
  lassign $site x y
  set ties {}
  set run {}
  foreach {role master pin} $spare_ties {
    set tie [odb::dbInst_create $block [$db findMaster $master] spare_${count}_tie_$role]
    set net [odb::dbNet_create $block spare_${count}_$role]
    [$tie findITerm $pin] connect $net
    lappend kept $tie
    dict set ties $role $net
    lappend run $tie
  }
  foreach {role master tie} $spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master] spare_${count}_$role]
    foreach term [$gate getITerms] {
      if {[$term isInputSignal]} {
        $term connect [dict get $ties $tie]
      }
    }
    lappend kept $gate
    lappend run $gate
  }
  set width 0
  foreach cell $run {
    incr width [[$cell getMaster] getWidth]
  }

  # the flops follow the run in the same segment, placed but not fixed
  set flops {}
  foreach index {0 1} {
    set flop [odb::dbInst_create $block $spare_flop spare_${count}_flop_$index]
    [$flop findITerm D] connect [dict get $ties low_1]
    [$flop findITerm CLK] connect $clk_net
    [$flop findITerm RESET_B] connect $core_reset
    [$flop findITerm Q] connect [odb::dbNet_create $block spare_${count}_q_$index]
    lappend flops $flop
  }
  place_run $run {*}[free_segment $x $y $width] FIRM
  place_run $flops {*}[free_segment $x $y [expr {2 * [$spare_flop getWidth]}]] PLACED
  lappend kept_nets {*}[dict values $ties]
  incr count
}
# global_connect passes over dont_touch cells, so supplies come first
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
puts [format "spares: %d clusters of %d cells, flops cleared by %s, every sampled row point within %.0f um" \
  $count [expr {[llength $spare_gates] / 3 + [llength $spare_ties] / 3 + 2}] [$core_reset getName] \
  [expr {[tcl::mathfunc::max {*}$reach] / [$block getDbUnitsPerMicron]}]]
