# Clock leaf stage after the ECO stage: reads 5_4_eco.odb and writes 5_5_eco_clock.odb; run by
# 'make eco' through the flow's run target.
#
# The ECO stage gives a register that its legalization took far from its clock leaf a leaf buffer
# of its own, placed beside the register and fed from the register's old leaf net. The old leaf
# net then runs all the way to the new buffer: a register beside an SRAM was put 575 um away, the
# wire from its leaf buffer (a buf_4 with seven other registers) to the new buffer was about
# 595 um, and those seven clock pins read 179.89 ps at typical against sign-off's 150 (run
# eco-2.0i). Here each such buffer is fed from the net one level up the tree, the input of the
# leaf buffer that drove it, so that the old leaf net keeps its own length. A buffer is taken when
# it is over 150 um from its driver and every other load of its net is within 150 um. The
# buffer's branch is the same, so the register sees the same clock gates. Only wires change: no
# cell is added, removed or moved, unless the antenna rounds below add diodes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
source [file dirname [info script]]/route_layers.tcl
set block [ord::get_db_block]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# a buffer's fanout limit in the kit's Liberty is 8
set fanout_limit 8
set reach [ord::microns_to_dbu 150]
global_route -start_incremental
set touched {}
foreach inst [$block getInsts] {
  if {![string match eco_clock_leaf_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set leaf [$input getNet]
  if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} continue
  set drive [driver_of $leaf]
  if {$drive eq ""} continue
  set driver [$drive getInst]
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] dx dy
  set distance [expr {abs($x - $dx) + abs($y - $dy)}]
  if {$distance <= $reach} continue
  # only a leaf that one far load stretches: its other loads stay within reach of the driver. The
  # stage's first leaf buffers, for registers that the tree builder itself hung far out on a net,
  # share their nets with other far loads and stay as they are
  set compact 1
  foreach term [$leaf getITerms] {
    set other [$term getInst]
    if {$other eq $inst || $other eq $driver} continue
    lassign [$other getLocation] ox oy
    if {abs($ox - $dx) + abs($oy - $dy) > $reach} {
      set compact 0
    }
  }
  if {!$compact} continue
  set upper_input [$driver findITerm A]
  if {$upper_input eq "NULL" || [$upper_input getNet] eq "NULL"} {
    puts "eco clock: warning: [$inst getName] is [format %.1f [ord::dbu_to_microns $distance]] um from its driver [$driver getName], which is no buffer"
    continue
  }
  set upper [$upper_input getNet]
  if {[$upper getSigType] ne "CLOCK" || [llength [$upper getITerms]] - 1 >= $fanout_limit} {
    puts "eco clock: warning: [$inst getName] cannot move up to [$upper getName]"
    continue
  }
  $leaf setDoNotTouch 0
  $upper setDoNotTouch 0
  $input disconnect
  $input connect $upper
  dict set touched [$leaf getName] $leaf
  dict set touched [$upper getName] $upper
  puts "eco clock: [$inst getName], [format %.1f [ord::dbu_to_microns $distance]] um from [$driver getName], now fed from [$upper getName]"
}
puts "eco clock: [dict size $touched] nets to route again"
if {[dict size $touched] > 0} {
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_iterations 30 -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_clock_drc.rpt -verbose 1 -drc_report_iter_step 5

  # the rerouted nets may break the antenna rules: then up to three rounds of diodes, each with a
  # route, with the fill taken out for them and put back after
  if {[check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_clock_antennas.log] > 0} {
    remove_fillers
    for {set round 1} {$round <= 3 && [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_clock_antennas.log] > 0} {incr round} {
      if {![repair_antennas -allow_congestion]} break
      detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_clock_drc.rpt -verbose 1 -drc_report_iter_step 5
    }
    filler_placement $::env(FILL_CELLS)
  }
  if {[check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_clock_antennas.log] > 0} {
    error "eco clock: antenna violations are left"
  }
  if {![design_is_routed]} {
    error "eco clock: nets are left unrouted"
  }
}
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_5_eco_clock.odb
puts "eco clock: done"
