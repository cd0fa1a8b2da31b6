# port budgets and propagated clocks follow the built tree, so the constraints are read again
# here, before the timing repair that the clock tree step leaves to this hook
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file dirname [info script]]/corner_rc.tcl
source [file dirname [info script]]/select_tree.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# The tree builder can hang a flop on a trunk net whose buffer the legalizer put across a macro
# row: four flops on 600 um level-8 nets saw 261 ps of clock slew against 150 (run trial-1.1). Such
# a flop gets a leaf buffer of its own beside it, one level below the trunk like its neighbours
set leaf 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach term [$net getITerms] {
    set sink [$term getInst]
    if {![$term isInputSignal] || ![[$sink getMaster] isSequential]} continue
    lassign [$sink getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= [ord::microns_to_dbu 200]} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_sink_$leaf]
    set branch [odb::dbNet_create $block clknet_sink_$leaf]
    $branch setSigType CLOCK
    $term disconnect
    $term connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaf
  }
}
puts "post_cts: $leaf flops far from their trunk buffer given a leaf buffer"

# the select delay cells stay out of repair, now that the tree is built
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# dl_clk reaches the falling-edge output registers through the pad and tree about 0.7 ns later
# at the slow corner than it reaches the rising-edge ones, which is more than the port skew limit
# allows; a delay cell in front of each rising-edge output register's clock pin evens them out
set index 0
foreach flop [lmap inst [$block getInsts] {expr {[string match u_core.u_dl_tx.rise_* [$inst getName]] ? $inst : [continue]}}] {
  set pin [$flop findITerm CLK]
  set tree [$pin getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] u_core.u_dl_tx.u_clock_delay_$index]
  set leaf [odb::dbNet_create $block u_core.u_dl_tx.clock_delayed_$index]
  incr index
  $pin disconnect
  $pin connect $leaf
  [$cell findITerm A] connect $tree
  [$cell findITerm X] connect $leaf
  $cell setLocation {*}[$flop getLocation]
  $cell setPlacementStatus PLACED
}

estimate_parasitics -placement

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# tree and repair buffers get their supply pins
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
