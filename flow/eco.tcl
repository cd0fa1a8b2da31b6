# ECO stage on the routed database: timing repair from extracted parasitics, then
# an incremental route of the nets that changed, fill and supply connection again.
# Reads 5_route.odb and writes 5_4_eco.odb; run by 'make eco' through the flow's run target.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/corner_rc.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
source [file dirname [info script]]/route_layers.tcl
set block [ord::get_db_block]

# one extraction serves both corners, each with its capacitance scale. It was made in a session
# of its own (flow/eco_extract.tcl)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [corner_spef $::env(RESULTS_DIR)/5_4_eco.spef $corner]
}

proc summary {stage} {
  puts "eco $stage: setup [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]] ns, hold [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]] ns,\
 slew [sta::max_slew_violation_count] and capacitance [sta::max_capacitance_violation_count] violations"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
}

summary "before"

# the downlink select line, the output registers' clock delay cells, the spare gates and the die
# revision's ties keep their place; fill and the routed nets that repair leaves alone keep their wires
foreach inst [$block getInsts] {
  if {[string match u_core.u_dl_tx.u_select_delay* [$inst getName]] || [string match u_core.u_dl_tx.u_clock_delay_* [$inst getName]]
      || [string match u_core.u_dl_tx.east_select_delay_* [$inst getName]]
      || ([string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]])
      || [string match *u_revision* [$inst getName]]} {
    $inst setDoNotTouch 1
  } else {
    $inst setDoNotTouch 0
  }
}
# the clock trees keep their buffers. Pin swapping broke on a kept net (ODB-0372), so repair
# swaps no pins
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
remove_fillers

# remember every instance's place and every net's connections, to find what repair changed
proc connections {net} {
  return [lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]]
}
set ::before {}
foreach inst [$block getInsts] {
  dict set ::before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set joined {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set joined [$net getName] [connections $net]
  }
}

# Electrical repair stays with the global route's stage. Here a new net has no extracted
# parasitics, so repair_design sized its buffers for the pin loads alone: 62 buf_1 cells came to
# drive routes of up to 3.4 mm, and setup went from +0.383 to -0.823 ns (run sixth-pass)
# Routed nets over their slew limit (the SRAMs' BIST data inputs behind buf_1 fanout buffers, and
# the downlink select's gate, which the tree step took for a clock net) get their drivers sized
# up against the extracted load until each pin has a tenth of its limit to spare (a fifth on the
# SRAM inputs), before hold repair sees the faster drivers. A driver with no larger size gets a
# buffer beside it
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit]} {
      dict set misses $pin [expr {0.9 * $limit}]
    }
  }
  # SRAM inputs are held to 0.48 ns at slow, 80% of their 0.6 ns limit there, since the reroute
  # after sizing lengthened five BIST data wires from under 0.54 to 0.63 ns (run trial-1.1d)
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} continue
      set pin "[$inst getName]/[[$term getMTerm] getName]"
      if {![dict exists $misses $pin] && [get_property [get_pins $pin] slew_max] > 0.48} {
        dict set misses $pin 0.48
      }
    }
  }
  return $misses
}

set ::slew_buffers 0
proc size_up_drivers {} {
  set block [ord::get_db_block]
  set sized 0
  set buffered 0
  set done {}
  dict for {pin target} [slew_misses] {
    set term [$block findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isPad] || [[$driver getMaster] isBlock] || [dict exists $done $net]} continue
    dict set done $net 1
    while {[get_property [get_pins $pin] slew_max] > $target} {
      set master [[$driver getMaster] getName]
      set larger ""
      if {[regexp {^(.*_)([0-9]+)$} $master -> stem size] && ![string match sg13g2_dlygate* $master]} {
        foreach step {2 4 8 16} {
          if {$step > $size && [[ord::get_db] findMaster $stem$step] ne "NULL"} {
            set larger $stem$step
            break
          }
        }
      }
      if {$larger ne ""} {
        replace_cell [$driver getName] $larger
        incr sized
        continue
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_slew_buffer_$::slew_buffers]
      set output [odb::dbNet_create $block eco_slew_net_$::slew_buffers]
      incr ::slew_buffers
      # a kept net (the data select, which the tree step took for a clock) is released for the
      # rewiring only, and both halves are kept again with its type
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $output setSigType [$net getSigType]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          $other disconnect
          $other connect $output
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $net setDoNotTouch $kept
      $output setDoNotTouch $kept
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      incr buffered
      break
    }
  }
  puts "eco: $sized drivers sized up and $buffered buffered for slew"
}

# A flop that the tree builder hung on a trunk net far from its buffer, across a macro row, gets
# a leaf buffer of its own beside it: four such clock pins saw up to 261 ps against sign-off's 150 ps
# at typical, and above 0.21 ns at slow (run trial-1.1). Rebuilding the tree for them instead
# moved the SRAM clocks and cost 1.2 ns of setup (run trial-1.1b)
# The flops are listed before any is buffered, since each buffer lightens its trunk net in the
# estimate: taken one at a time, three of six flops on one dl_clk trunk were passed over and
# ended at 157 ps (run trial-1.1c)
# The stage sees the slow corner only, and a clock pin's slew at typical is 0.70 to 0.77 of its
# slew at slow on sign-off's extraction: a dl_clk flop at 0.2105 ns at slow, under the old bound
# of 0.21, read 160.7 ps at typical (run clean-2.0a). The bound is 0.19 ns, 150 ps over 0.77
proc leaf_buffer {inst} {
  set block [ord::get_db_block]
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_clock_leaf_$::leaf_buffers]
  set leaf [odb::dbNet_create $block eco_clock_leaf_net_$::leaf_buffers]
  incr ::leaf_buffers
  $leaf setSigType CLOCK
  $net setDoNotTouch 0
  $pin disconnect
  $pin connect $leaf
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $net setDoNotTouch 1
  $leaf setDoNotTouch 1
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

set ::leaf_buffers 0
proc leaf_buffers {} {
  set block [ord::get_db_block]
  set slow {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master findMTerm SCD] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [get_property [get_pins "[$inst getName]/CLK"] slew_max] > 0.19} {
      lappend slow $inst
    }
  }
  foreach inst $slow {
    leaf_buffer $inst
  }
  puts "eco: [llength $slow] flops given a clock leaf buffer"
}

# An SRAM output drives the registers beside the macro and the antenna cells that the floorplan
# put beside each gate that it drives. One such net, u_chan1's block buffer A_DOUT[20], came to
# 67.84 fF at slow against the SRAM views' limit of 64 fF, before and after this stage, which
# repaired no macro output (run clean-2.0e). A macro output whose net reaches 90% of that limit at
# slow gets a buffer beside its pin, and the buffer drives the net's loads. Its read path had
# 2.5 ns of setup slack at slow there
set ::macro_output_limit 0.064e-12
proc buffer_macro_outputs {} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  if {$scene eq "NULL" || $scene eq ""} {
    utl::error FLW 951 "eco: no slow corner to judge the macro outputs"
  }
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  set row [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row yMax] - [$row yMin]}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set macro [$inst getBBox]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set name "[$inst getName]/[[$term getMTerm] getName]"
      set load [sta::Net_capacitance [get_nets -of_objects [get_pins $name]] $scene max]
      if {$load <= 0.9 * $::macro_output_limit} continue
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_macro_buffer_$count]
      set output [odb::dbNet_create $block eco_macro_net_$count]
      $output setSigType SIGNAL
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          $other disconnect
          $other connect $output
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setDoNotTouch 1
      # in the first row beyond the halo on the pin's side
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {([$box yMin] + [$box yMax]) / 2 < ([$macro yMin] + [$macro yMax]) / 2} {
        set y [expr {[$macro yMin] - $halo - $row_height}]
      } else {
        set y [expr {[$macro yMax] + $halo}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "eco: $name at [format %.2f [expr {1e15 * $load}]] fF at slow gets buffer eco_macro_buffer_$count"
      incr count
    }
  }
  puts "eco: $count macro outputs buffered"
}

global_route -start_incremental
leaf_buffers
buffer_macro_outputs
size_up_drivers
repair_timing -setup -skip_pin_swap -setup_margin 0.02 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -skip_pin_swap -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
size_up_drivers

# global_connect skips a kept cell, and sign-off found both macro output buffers with their
# supply pins on no net (run eco-2.0h)
foreach inst [$block getInsts] {
  if {[string match eco_macro_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
# Only new and resized cells move in legalization: the others are locked around it. The rows
# beside the SRAMs are full, so a cell that grew there went far: a register sized up was put
# 575 um away, 340 um from its clock leaf buffer, whose clock pin then read 170.37 ps at typical
# against sign-off's 150 (run clean-2.0e). Unlocking every cell within 40 um of a change instead
# pushed 166 cells over 20 um, antenna diodes as far as 291 um, and left the incremental global
# route congested, so that the first antenna round stopped (DRT-0352, run eco-2.0f). Freeing
# the logic cells in the same or the next row and within 12 um of the resized SRAM registers too
# sent a buffer on an SRAM's write enable 200 um off, and that pin's slew to 0.92 ns at slow
# (run eco-2.0h). Only those beside a macro output buffer may shift now, and a resized register
# that goes far gets its leaf buffer below
proc changed {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::before $name] || [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]}]
}
proc legalize {} {
  set block [ord::get_db_block]
  set row [[lindex [$block getRows] 0] getBBox]
  set reach_y [expr {[$row yMax] - [$row yMin]}]
  set reach_x [ord::microns_to_dbu 12]
  set anchors {}
  foreach inst [$block getInsts] {
    if {[string match eco_macro_buffer_* [$inst getName]]} {
      lappend anchors [$inst getLocation]
    }
  }
  set locked {}
  set near 0
  foreach inst [$block getInsts] {
    if {[changed $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    set close 0
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      foreach anchor $anchors {
        lassign $anchor ax ay
        if {abs($x - $ax) <= $reach_x && abs($y - $ay) <= $reach_y} {
          set close 1
          break
        }
      }
    }
    if {$close} {
      incr near
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A new or resized cell that placement left FIRM (the SRAM register rows) may move here too: a
  # flip-flop sized to drive 2 in its FIRM place grew into a locked hold buffer, neither could move,
  # and the placement check stopped the stage (DPL-0033, run clean-2.0d)
  set firm {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [changed $inst]} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  puts "eco: legalizing with [llength $locked] cells locked and $near beside [llength $anchors] macro output buffers free to shift"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  # how far the cells that were there before moved
  set worst 0
  set far 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} continue
    lassign [dict get $::before $name] master x0 y0
    lassign [$inst getLocation] x y
    set moved [expr {abs($x - $x0) + abs($y - $y0)}]
    set worst [expr {max($worst, $moved)}]
    if {$moved > [ord::microns_to_dbu 20]} {
      incr far
    }
  }
  puts "eco: cells that were placed before moved up to [format %.1f [ord::dbu_to_microns $worst]] um, $far of them over 20 um"
}

# A register that legalization still took far from its clock leaf gets a leaf buffer of its own
# beside its new place, and hold is repaired again for it
proc far_clock_pins {} {
  set block [ord::get_db_block]
  set far {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set pin [$inst findITerm CLK]
    if {![dict exists $::before $name] || $pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} continue
    lassign [dict get $::before $name] master x0 y0
    lassign [$inst getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) <= [ord::microns_to_dbu 20]} continue
    foreach other [[$pin getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lassign [[$other getInst] getLocation] dx dy
        if {abs($x - $dx) + abs($y - $dy) > [ord::microns_to_dbu 150]} {
          lappend far $inst
        }
      }
    }
  }
  return $far
}

legalize
set far [far_clock_pins]
if {[llength $far] > 0} {
  foreach inst $far {
    puts "eco: [$inst getName] was moved over 150 um from its clock driver and gets a leaf buffer"
    leaf_buffer $inst
  }
  repair_timing -hold -skip_pin_swap -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  legalize
  # sign-off's clock slew check judges what is left
  set left [llength [far_clock_pins]]
  if {$left > 0} {
    puts "eco: warning: $left registers are still over 150 um from their clock drivers"
  }
}
check_placement -verbose

# nets of every new, resized or moved cell lose their wires, so that the router takes them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $::before $name] || [dict get $::before $name] ne $now} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# and every net whose pins changed: inserted buffers, swapped pins, new nets
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $joined $name] || [dict get $joined $name] ne [connections $net])} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
# the incremental route takes the changed nets only; it may leave congestion for the detailed
# router to resolve rather than search without end
global_route -end_incremental -congestion_iterations 30 -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5
# The SRAM abstracts give no gate area, so the antenna check cannot see the gates behind their
# inputs. Each input gets 0.20 um2, the poly over active of an A_DIN input in the kit's GDS
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        if {![$mterm hasDefaultAntennaModel]} {
          $mterm createDefaultAntennaModel
        }
        [$mterm getDefaultAntennaModel] addGateAreaEntry 0.20
      }
    }
  }
}

# The antenna check leaves out Metal1 and the macros' own wires, and its -ratio_margin reaches no
# net that the check passes, so gates at 0.5% and 2.9% over the kit's ratio in its deck read
# 199.95 and 195.49 here (run antenna-layers-1.1). The rounds below run on ratios 10% under the
# kit's, which are restored before the last check and the database
set antenna_rules {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set rule [$layer getDefaultAntennaRule]
    lappend antenna_rules [list $rule [$rule getCAR] [$rule getPAR]]
    $rule setCAR [expr {0.9 * [$rule getCAR]}]
    $rule setPAR [expr {0.9 * [$rule getPAR]}]
  }
}

# The clock nets are released first, since the diodes may go on them too: with the tree of
# release 2.0 a dl_clk net of the tree builder's broke the lowered ratios, and connecting its
# diode to the kept net stopped the stage (ODB-0373, run trial-2.0c)
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 0
  }
}

# Rerouted long nets can break the antenna rules again. One round of diodes left 2 of 4 nets
# (run seventh-pass), and three rounds left 2 of 27 over the kit's ratio (27, 5, 2 and 2 nets
# before each round and after the last, run trial-2.0d), so up to five rounds, each with a
# further route; the loop ends at the first clean check
# The incremental route above may end congested near the SRAMs, which the detailed route then
# clears. The diodes' own global route gets the same allowance, since without it the detailed
# router refused its congested guides and the stage failed (DRT-0352, runs eco-2.0f and eco-2.0g)
for {set round 1} {$round <= 5 && [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_margin.log] > 0} {incr round} {
  if {![repair_antennas -allow_congestion]} break
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5
}
foreach entry $antenna_rules {
  lassign $entry rule car par
  $rule setCAR $car
  $rule setPAR $par
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# the figures after repair, from an extraction that comes after the database is written
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [corner_spef $::env(RESULTS_DIR)/5_4_eco_after.spef $corner]
}
summary "after"
puts "eco: done"
