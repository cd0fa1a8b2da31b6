source [file dirname [info script]]/corner_rc.tcl

# routing layers and their global-route derating
source [file dirname [info script]]/route_layers.tcl

# Clock nets above the leaves (the trunks, the upper levels and the clock gates' outputs) run on
# Metal4 and Metal5 at twice the spacing, which keeps their coupling and resistance low; the global
# router keeps leaf nets on the signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -spacing {Metal4 0.42 Metal5 0.42}
}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[[$driver getInst] getMaster] getName]
  set upper [expr {[string match clktree_* $name] && ![string match clktree_*_leaf_* $name] && ![string match clktree_*_gate_* $name]}]
  if {$upper || [string match sg13g2_*lgcp_* $master] || $name in {core_clk core_rx_clk}} {
    assign_ndr -ndr clock_trunk -net $name
    incr trunk_nets
  }
}
puts "clock trunk rule on $trunk_nets nets"

# the flow's own incremental global routes after the first take no arguments from the
# configuration and stop on any overflow, so every call keeps its routes.
# Incremental routes, and the reroutes of antenna repair after them, then spend only a few
# iterations on overflow that the first route already left: the default 50 took over ten minutes a round
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {("-start_incremental" in $args || "-end_incremental" in $args) && "-congestion_iterations" ni $args} {
      lappend args -congestion_iterations 3
    }
    uplevel 1 [list ::flow_global_route {*}$args]
  }
}

# antenna repair at global route counts a net as violating from 80% of the kit's ratio on, since the
# detailed route's wires come out longer than the global route's estimate; its reroutes keep their
# routes under overflow as the calls above do
if {[info commands ::flow_repair_antennas] eq ""} {
  rename ::repair_antennas ::flow_repair_antennas
  proc ::repair_antennas {args} {
    if {"-ratio_margin" ni $args} {
      lappend args -ratio_margin 20
    }
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::flow_repair_antennas {*}$args]
  }
}

# Repair after the first global route places its buffers on the nets' Steiner trees, which may
# cross the keep-out's corner of the core. A buffer deep in it lies beyond the legalizer's reach
# of 500 sites and 100 rows from any row, and the step stopped (DPL-0036, a scan link's buffer on
# the core's north edge above the keep-out, 389 um from the nearest row below, run clean-2.0b).
# Before each legalization here, an instance over a hard placement blockage goes to the nearest
# edge of the blockage that leaves it in the core
if {[info commands ::flow_detailed_placement] eq ""} {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement {args} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend boxes [$blockage getBBox]
      }
    }
    set core [$block getCoreArea]
    set moved 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      # repair may also place a buffer on the core's edge, outside the rows
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
      foreach box $boxes {
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
        # the nearest edge, left, right, below or above, that leaves the instance in the core
        set moves {}
        foreach move [list [list [expr {$x - ($x0 - $width)}] [expr {$x0 - $width}] $y] \
          [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - ($y0 - $height)}] $x [expr {$y0 - $height}]] \
          [list [expr {$y1 - $y}] $x $y1]] {
          lassign $move distance to_x to_y
          if {$to_x >= [$core xMin] && $to_x + $width <= [$core xMax] && $to_y >= [$core yMin] && $to_y + $height <= [$core yMax]} {
            lappend moves $move
          }
        }
        if {[llength $moves] == 0} continue
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        $inst setLocation $x $y
        incr moved
        break
      }
    }
    if {$moved > 0} {
      puts "pre_route: $moved instances moved out of hard placement blockages before legalization"
    }
    uplevel 1 [list ::flow_detailed_placement {*}$args]
  }
}

# the SRAM abstracts carry no antenna areas, so the router cannot see the gates behind their inputs
# nor the gates that their outputs drive through long wires: each such net gets a diode beside the
# macro pin or beside the driven gate, placed legally before the first route
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach term [$macro getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$term isInputSignal]} {
      set places [list [$term getBBox]]
    } elseif {[$term isOutputSignal]} {
      set places [lmap load [$net getITerms] {expr {[$load isInputSignal] && [$load getInst] ne $macro ? [[$load getInst] getBBox] : [continue]}}]
    } else {
      continue
    }
    foreach place $places {
      set cell [odb::dbInst_create $block $diode [format "antenna_macro_%d" $count]]
      [$cell findITerm A] connect $net
      $cell setLocation [$place xMin] [$place yMin]
      $cell setPlacementStatus PLACED
      incr count
    }
  }
}
puts "pre_route: $count antenna diodes on the SRAM nets"
global_connect
detailed_placement
check_placement
