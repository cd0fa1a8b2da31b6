# port budgets and propagated clocks follow the built tree, so the constraints are read again
# here, before the timing repair that the clock tree step leaves to this hook
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file dirname [info script]]/corner_rc.tcl
source [file dirname [info script]]/select_tree.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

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

# A gate and the buffer beside it stand at the middle of the gate's flops, which may fall on a
# macro or its halo, and the tree step's legalization moved them apart: a dl FIFO gate drove
# 220 um of wire to its buffer, 0.37 ns of slew at slow in the estimate, and eight buffers stood
# more than 20 um from their gates (run clean-2.0c). The buffers go back beside their gate before
# the legalization below
set rejoined 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  lassign [$inst getLocation] gate_x gate_y
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    set buffer [$load getInst]
    if {![string match clktree_*_gated_* [$buffer getName]]} continue
    lassign [$buffer getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > [ord::microns_to_dbu 20]} {
      $buffer setLocation $gate_x $gate_y
      incr rejoined
    }
  }
}
puts "post_cts: $rejoined gate buffers moved back beside their gates"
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
