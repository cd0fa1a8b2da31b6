# scan chains are stitched once global placement has given the flops their places. The flops of
# each clock are cut into strips from west to east, one for each of its chains, and every strip is
# walked from the scan-in pads in the south to the scan-out pads in the north, in bands of
# alternating direction. Falling-edge flops lead their chain, so that no lockup latch is needed.
set block [ord::get_db_block]
set db [ord::get_db]

# core-side net of the pad on a top-level port
proc pad_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "there is no port $port"
  }
  foreach term [[$bterm getNet] getITerms] {
    foreach pin {p2c c2p} {
      set inner [[$term getInst] findITerm $pin]
      if {$inner ne "NULL" && [$inner getNet] ne "NULL"} {
        return [$inner getNet]
      }
    }
  }
  utl::error FLW 932 "port $port reaches no pad"
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return ""
}

# clock pad net, edge and gating of a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  set inverted 0
  set gated 0
  while {[set term [driver $net]] ne ""} {
    set inst [$term getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPad* { return [list [$net getId] $inverted $gated] }
      sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      sg13g2_*lgcp_* {
        set net [[$inst findITerm CLK] getNet]
        set gated 1
      }
      default { return "" }
    }
  }
  return ""
}

# the single pin that a net drives, through buffers
proc sole_load {net} {
  while {$net ne "NULL"} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "OUTPUT"} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set term [lindex $loads 0]
    if {![string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
      return $term
    }
    set net [[[$term getInst] findITerm X] getNet]
  }
  return ""
}

# the flop that drives a flop's data input through buffers only, if any
proc feeding_flop {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL" && [set term [driver $net]] ne ""} {
    set inst [$term getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? $inst : ""}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# runs in bands of ten rows, about the flops' mean spacing, which keeps the walk shortest
proc snake {runs} {
  set band [ord::microns_to_dbu 37.8]
  set keyed {}
  foreach run $runs {
    lassign [centre [lindex $run 0]] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $run]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

source [file dirname [info script]]/spares.tcl

# scan flops, their clock and edge, and every scan enable
set scan_en [pad_net $block scan_en]
set flops {}
set domain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 933 "[$inst getName] is stitched already"
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    utl::error FLW 934 "the clock of [$inst getName] reaches no clock pad"
  }
  dict set domain $inst $source
  lappend flops $inst
  [$inst findITerm SCE] connect $scan_en
}

# a flop whose output drives only the next flop of its clock and edge stays in front of it, which
# keeps each synchronizer's stages in order and never ends a chain on a first stage
set next {}
set previous {}
foreach flop $flops {
  set term [sole_load [[$flop findITerm Q] getNet]]
  if {$term eq "" || [[$term getMTerm] getName] ne "D"} {
    continue
  }
  set after [$term getInst]
  if {$after ne $flop && [dict exists $domain $after] && [lrange [dict get $domain $after] 0 1] eq [lrange [dict get $domain $flop] 0 1]} {
    dict set next $flop $after
    dict set previous $after $flop
  }
}
set heads [lmap flop $flops {expr {[dict exists $previous $flop] ? [continue] : $flop}}]
set runs {}
set visited {}
# flops left after the heads lie on loops of single-load flops, which are opened anywhere
foreach flop [concat $heads $flops] {
  if {[dict exists $visited $flop]} {
    continue
  }
  set run {}
  while {$flop ne "" && ![dict exists $visited $flop]} {
    dict set visited $flop 1
    lappend run $flop
    set flop [expr {[dict exists $next $flop] ? [dict get $next $flop] : ""}]
  }
  lappend runs $run
}

# chains of each clock, in the order of the chain table
set table [open $::env(SCAN_CHAINS)]
set chains {}
foreach line [split [read $table] "\n"] {
  if {[llength $line] == 3} {
    lappend chains $line
  }
}
close $table

set test_mode [pad_net $block test_mode]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach clock [lsort -unique [lmap chain $chains {lindex $chain 1}]] {
  set root [[pad_net $block $clock] getId]
  set mine [lsearch -all -index 1 $chains $clock]
  set own {}
  set total 0
  foreach run $runs {
    if {[lindex [dict get $domain [lindex $run 0]] 0] == $root} {
      lappend own [list [lindex [centre [lindex $run 0]] 0] $run]
      incr total [llength $run]
    }
  }

  # strips of equal flop count from west to east
  set strips {}
  set strip {}
  set count 0
  set cut 1
  foreach item [lsort -integer -index 0 $own] {
    set run [lindex $item 1]
    lappend strip $run
    incr count [llength $run]
    if {$cut < [llength $mine] && $count * [llength $mine] >= $cut * $total} {
      lappend strips $strip
      set strip {}
      incr cut
    }
  }
  lappend strips $strip

  foreach index $mine strip $strips {
    lassign [lindex $chains $index] scan_in clock scan_out
    set falling [lmap run $strip {expr {[lindex [dict get $domain [lindex $run 0]] 1] ? $run : [continue]}}]
    set rising [lmap run $strip {expr {[lindex [dict get $domain [lindex $run 0]] 1] ? [continue] : $run}}]
    set walk [concat [snake $falling] [snake $rising]]

    # the first flop should not sit behind a clock gate, whose branch of the tree is the latest,
    # and should take its data straight from a flop, whose path has time to spare
    set edge [lindex [dict get $domain [lindex $walk 0 0]] 1]
    set candidates [lmap run $walk {expr {[lrange [dict get $domain [lindex $run 0]] 1 2] eq [list $edge 0]}}]
    set first -1
    foreach run $walk fit $candidates {
      set feeder [feeding_flop [lindex $run 0]]
      if {$fit && $feeder ne "" && [dict exists $domain $feeder]
          && [lrange [dict get $domain $feeder] 0 1] eq [lrange [dict get $domain [lindex $run 0]] 0 1]} {
        set first [lsearch -exact $walk $run]
        break
      }
    }
    if {$first < 0} {
      set first [lsearch -exact $candidates 1]
    }
    if {$first > 0} {
      set walk [linsert [lreplace $walk $first $first] 0 [lindex $walk $first]]
    }
    set order [concat {*}$walk]

    # the scan input reaches the chain through a buffer of its own, which the functional modes
    # disable and which hold repair can delay apart from the receive register on the same pad
    set head [lindex $order 0]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] u_core.u_scan_in_$index]
    set net [odb::dbNet_create $block u_core.scan_in\\\[$index\\\]]
    [$buffer findITerm A] connect [pad_net $block $scan_in]
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$head getLocation]
    $buffer setPlacementStatus PLACED
    foreach flop $order {
      [$flop findITerm SCD] connect $net
      set net [[$flop findITerm Q] getNet]
    }

    # the chain's last flop reaches its scan-out pad through a test-mode mux in front of the
    # pad's output mux, whose other input keeps the functional data
    set output [[driver [pad_net $block $scan_out]] getInst]
    set data [$output findITerm A1]
    set functional [$data getNet]
    set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] "u_core.u_dl_tx.u_scan_out_mux_$index"]
    set selected [odb::dbNet_create $block "u_core.u_dl_tx.scan_out\\\[$index\\\]"]
    $data disconnect
    $data connect $selected
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $net
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $selected
    lassign [$output getLocation] x y
    $mux setLocation $x [expr {$y - 2 * $row_height}]
    $mux setPlacementStatus PLACED

    puts [format "scan chain %d: %4d flops on %s, %s to %s" $index [llength $order] $clock $scan_in $scan_out]
  }
}
