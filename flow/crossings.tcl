# The macros block Metal1 to Metal4, so a net with pins on both sides of a macro row can only be
# routed through a passage between macros, while placement and repair estimate it as if it went
# straight over them. On the second pass such nets were routed up to eight times longer than
# estimated and left single gates driving 0.5 pF. Each crossing gets a buffer at the far mouth of
# the passage that the route will take, which drives the pins beyond the row, so that the
# estimates and the repair that follows see the detour.
set block [ord::get_db_block]
set core [$block getCoreArea]
set ::core_left [$core xMin]
set ::core_right [$core xMax]
set core_left $::core_left
set core_right $::core_right
# buffers stand just outside the rows' halo around the macros
set ::mouth [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 4.0}]]
set min_passage [ord::microns_to_dbu 20.0]
set ::core_bottom [$core yMin]
set ::core_top [$core yMax]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# a crossing whose passage lies near its straight path is estimated well enough
set ::detour [ord::microns_to_dbu 150.0]

# macro rows and the passages between their macros
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set key "[$box yMin] [$box yMax]"
  dict lappend rows $key [list [$box xMin] [$box xMax]]
}
# the ring space outside the core is a passage too, and each passage takes crossings up to half
# its vertical tracks on Metal2 and Metal4; the rest are left to the router
set ring_space [ord::microns_to_dbu [expr {$::env(CORE_RING_SPACE) - 20.0}]]
set track [ord::microns_to_dbu 0.48]
set barriers {}
set index 0
dict for {key spans} $rows {
  lassign $key bottom top
  set passages {}
  set start [expr {$core_left - $ring_space}]
  foreach span [concat [lsort -integer -index 0 $spans] [list [list [expr {$core_right + $ring_space}] 0]]] {
    lassign $span left right
    if {$left - $start >= $min_passage} {
      set name passage_${index}_[llength $passages]
      lappend passages [list $start $left $name]
      set ::room($name) [expr {($left - $start) / $track}]
    }
    set start [expr {max($start, $right)}]
  }
  lappend barriers [list $bottom $top $passages]
  incr index
  puts [format "crossings: macro row %.2f to %.2f um, passages %s" [ord::dbu_to_microns $bottom] \
    [ord::dbu_to_microns $top] [lmap passage $passages {format "%.0f-%.0f" {*}[lmap value [lrange $passage 0 1] {ord::dbu_to_microns $value}]}]]
}

# a passage with a mouth in the keep-out is closed
set ::closed {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend ::closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc term_point {term} {
  if {[[[$term getInst] getMaster] getType] eq "BLOCK"} {
    lassign [$term getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# loads across the row from the driver, and the passage that the route would take
proc crossing {net barrier} {
  lassign $barrier bottom top passages
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal] && ![string match crossing_* [[$term getInst] getName]]} {
      lappend loads $term
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength $passages] == 0} {
    return {}
  }
  lassign [term_point $driver] driver_x driver_y
  set middle [expr {($bottom + $top) / 2}]
  set driver_above [expr {$driver_y > $middle}]
  set far {}
  set far_x 0
  foreach term $loads {
    lassign [term_point $term] x y
    if {($y > $middle) != $driver_above} {
      lappend far $term
      incr far_x $x
    }
  }
  if {[llength $far] == 0} {
    return {}
  }
  set far_x [expr {$far_x / [llength $far]}]
  set y [expr {$driver_above ? $bottom - $::mouth : $top + $::mouth}]
  set best ""
  foreach passage $passages {
    lassign $passage left right name
    set x [expr {min(max(($driver_x + $far_x) / 2, $left + $::mouth), $right - $::mouth)}]
    set x [expr {min(max($x, $::core_left + $::mouth), $::core_right - $::mouth)}]
    set open [expr {$::room($name) > 0}]
    foreach box $::closed {
      lassign $box box_left box_bottom box_right box_top
      foreach end [list [expr {$bottom - $::mouth}] [expr {$top + $::mouth}]] {
        if {$x >= $box_left && $x <= $box_right && $end >= $box_bottom && $end <= $box_top} {
          set open 0
        }
      }
    }
    set cost [expr {abs($driver_x - $x) + abs($far_x - $x)}]
    if {$open && ($best eq "" || $cost < $best_cost)} {
      set best $x
      set best_cost $cost
      set best_name $name
    }
  }
  if {$best eq "" || $best_cost - abs($driver_x - $far_x) < $::detour || $y < $::core_bottom || $y > $::core_top} {
    return {}
  }
  incr ::room($best_name) -1
  return [list $far $best $y]
}

# clock nets are left to the tree builder, and wide nets to the repair that follows
set work {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set terms [$net getITerms]
  if {[llength $terms] > 40 || [llength [$net getBTerms]] > 0} continue
  set clock 0
  foreach term $terms {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {CLK GATE}} {
      set clock 1
      break
    }
  }
  if {!$clock} {
    lappend work $net
  }
}

set count 0
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  foreach barrier $barriers {
    set found [crossing $net $barrier]
    if {[llength $found] == 0} continue
    lassign $found far x y
    set name crossing_$count
    incr count
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set beyond [odb::dbNet_create $block ${name}_net]
    foreach term $far {
      $term disconnect
      $term connect $beyond
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $beyond
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend work $net $beyond
    break
  }
}
global_connect
puts "crossings: $count buffers at the passages of [llength $barriers] macro rows"
