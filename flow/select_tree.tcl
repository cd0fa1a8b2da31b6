# The tree builder takes the downlink data select for a clock net and drives its muxes from a root
# below the upper bank row, so that the select crosses that row twice on detoured wires (6.2 ns of
# slew at the slow corner on the second pass). Its buffers are replaced here by a tree of our own:
# a leaf buffer beside each group of neighbouring muxes, a trunk along the north rows and a chain
# that reaches the east group through the column gap and the bank channel.
set block [ord::get_db_block]
set select [$block findNet u_core.u_dl_tx.data_select]
if {$select eq "NULL"} {
  utl::error FLW 931 "no downlink data select net"
}

# the tree builder's buffers and dummy loads below the select, and the mux select pins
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
    } elseif {[string match clk* [$inst getName]]} {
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

# north trunk beside the nearest rows; the east chain goes down the column gap and along the bank
# channel, since the slot between the upper bank row and the keep-out is full
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [box_um [[$block findInst u_core.u_xbar.u_bank0.u_macro] getBBox]] - - bank0_right -
lassign [box_um [[$block findInst u_core.u_xbar.u_bank1.u_macro] getBBox]] bank1_left bank1_bottom bank1_right bank1_top
lassign [box_um [[$block findInst u_core.u_xbar.u_bank3.u_macro] getBBox]] - - - bank3_top
set north_x 0.0
foreach entry $north {
  set north_x [expr {$north_x + [lindex $entry 0] / [llength $north]}]
}
set top [ord::dbu_to_microns [$core yMax]]
set north_trunk [select_buffer sg13g2_buf_8 north_trunk $north_x [expr {$top - 40.0}] $select]
set chain $select
set gap_x [expr {($bank0_right + $bank1_left) / 2}]
set corridor_x [expr {($bank1_right + [ord::dbu_to_microns [$core xMax]]) / 2}]
set channel_y [expr {($bank1_bottom + $bank3_top) / 2}]
set halo [expr {$::env(MACRO_HALO) + 4.0}]
foreach {name x y} [list \
    east_0 $gap_x [expr {$bank1_top + $halo}] \
    east_1 $gap_x [expr {$bank1_bottom - $halo}] \
    east_2 [expr {($gap_x + $corridor_x) / 2}] $channel_y \
    east_3 $corridor_x $channel_y] {
  set chain [select_buffer sg13g2_buf_8 $name $x $y $chain]
}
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
puts "select tree: [llength $removed] tree builder cells replaced by [expr {$index + 5}] buffers for\
 [llength $muxes] muxes in [llength $groups] groups"
