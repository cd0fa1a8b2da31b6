# The tree builder takes the downlink data select for a clock net and drives its muxes from a root
# below the upper bank row, so that the select crosses that row twice on detoured wires (6.2 ns of
# slew at the slow corner on the second pass). Its buffers are replaced here by a tree of our own:
# a leaf buffer beside each group of neighbouring muxes and a trunk along the north rows.
set block [ord::get_db_block]
set select [$block findNet u_core.u_dl_tx.data_select]
if {$select eq "NULL"} {
  utl::error FLW 931 "no downlink data select net"
}

# the tree builder's buffers and dummy loads below the select, the buffers that placement repair
# put on it, and the mux select pins
set muxes {}
set removed {}
set nets [list $select]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match *_mux.u_cell [$inst getName]]} {
      lappend muxes $term
    } elseif {[string match clk* [$inst getName]] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend removed $inst
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    } else {
      utl::error FLW 932 "unexpected load [$inst getName] on the data select tree"
    }
  }
}
if {[llength $muxes] != 17} {
  utl::error FLW 933 "found [llength $muxes] data muxes on the select, expected 17"
}
foreach term $muxes {
  $term disconnect
}
foreach inst $removed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    $term disconnect
    if {$net ne $select && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

proc select_buffer {master name x y input} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] u_core.u_dl_tx.select_$name]
  # a net that shares its cell's name makes the written netlist unreadable to Yosys
  set output [odb::dbNet_create $block u_core.u_dl_tx.select_${name}_out]
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $cell setPlacementStatus PLACED
  return $output
}

proc term_x {term} { return [ord::dbu_to_microns [lindex [[$term getInst] getLocation] 0]] }
proc term_y {term} { return [ord::dbu_to_microns [lindex [[$term getInst] getLocation] 1]] }

# groups of up to four muxes along each side, as they stand in the rows
set core [$block getCoreArea]
set east_x [expr {[ord::dbu_to_microns [$core xMax]] - 50.0}]
set north {}
set east {}
foreach term $muxes {
  if {[term_x $term] > $east_x} {
    lappend east [list [term_y $term] $term]
  } else {
    lappend north [list [term_x $term] $term]
  }
}
set groups {}
foreach side [list $north $east] {
  set group {}
  set last ""
  foreach entry [lsort -real -index 0 $side] {
    lassign $entry place term
    if {[llength $group] == 4 || ($last ne "" && $place - $last > 200.0)} {
      lappend groups $group
      set group {}
    }
    lappend group $term
    set last $place
  }
  lappend groups $group
}

# north trunk beside the nearest rows
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set north_x 0.0
foreach entry $north {
  set north_x [expr {$north_x + [lindex $entry 0] / [llength $north]}]
}
lassign [box_um $core] core_left core_bottom core_right core_top
set north_trunk [select_buffer sg13g2_buf_8 north_trunk $north_x [expr {$core_top - 40.0}] $select]

# The east group lies about 1.9 mm of route from the common delay line, so a chain of buffers to
# it lagged the north group by up to 0.5 ns at the slow corner. It gets a delay line and select
# gate of its own instead, copied from the common ones and fed from the dl_clk leaf that clocks
# its own rising-edge output registers, so that its lag differs from the north group's by tree skew only
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}
set gate [driver_of $select]
set delayed [[$gate findITerm A_N] getNet]
set stages {}
set stage [driver_of $delayed]
while {$stage ne "" && [string match sg13g2_dlygate* [[$stage getMaster] getName]]} {
  set stages [linsert $stages 0 [$stage getMaster]]
  set stage [driver_of [[$stage findITerm A] getNet]]
}
# the rising-edge output registers sit on dl_clk itself; the falling-edge ones on its inverse
set east_y 0.0
set east_register ""
foreach entry $east {
  set east_y [expr {$east_y + [lindex $entry 0] / [llength $east]}]
  set source [driver_of [[[[lindex $entry 1] getInst] findITerm A1] getNet]]
  while {$source ne "" && [string match sg13g2_buf_* [[$source getMaster] getName]]} {
    set source [driver_of [[$source findITerm A] getNet]]
  }
  if {$source ne "" && [string match u_core.u_dl_tx.rise_* [$source getName]] && $east_register eq ""} {
    set east_register $source
  }
}
if {[llength $stages] == 0 || $east_register eq "" || [[$east_register findITerm CLK] getNet] eq "NULL"} {
  utl::error FLW 934 "no select delay line or east output register to copy the east select from"
}
set gate_x [expr {$core_right - 20.0}]
set chain [[$east_register findITerm CLK] getNet]
set index 0
foreach master $stages {
  set cell [odb::dbInst_create $block $master u_core.u_dl_tx.east_select_delay_$index]
  set output [odb::dbNet_create $block u_core.u_dl_tx.east_select_tap_$index]
  [$cell findITerm A] connect $chain
  [$cell findITerm X] connect $output
  $cell setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu [expr {$east_y + 10.0 * $index}]]
  $cell setPlacementStatus PLACED
  set chain $output
  incr index
}
set east_gate [odb::dbInst_create $block [$gate getMaster] u_core.u_dl_tx.east_select_gate]
set east_select [odb::dbNet_create $block u_core.u_dl_tx.east_select]
foreach term [$gate getITerms] {
  if {[$term isInputSignal] && [$term getNet] ne $delayed} {
    [$east_gate findITerm [[$term getMTerm] getName]] connect [$term getNet]
  }
}
[$east_gate findITerm A_N] connect $chain
[$east_gate findITerm Y] connect $east_select
$east_gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu [expr {$east_y + 10.0 * $index}]]
$east_gate setPlacementStatus PLACED
set chain $east_select

set index 0
foreach group $groups {
  set x 0.0
  set y 0.0
  foreach term $group {
    set x [expr {$x + [term_x $term] / [llength $group]}]
    set y [expr {$y + [term_y $term] / [llength $group]}]
  }
  if {[term_x [lindex $group 0]] > $east_x} {
    set leaf [select_buffer sg13g2_buf_4 leaf_$index [expr {$x - 15.0}] $y $chain]
  } else {
    set leaf [select_buffer sg13g2_buf_4 leaf_$index $x [expr {$y - 15.0}] $north_trunk]
  }
  foreach term $group {
    $term connect $leaf
  }
  incr index
}
puts "select tree: [llength $removed] tree builder cells replaced by [expr {$index + 1}] buffers for\
 [llength $muxes] muxes in [llength $groups] groups; the east group has its own [llength $stages]-stage delay line"
