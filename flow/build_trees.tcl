# Clock trees of clk and rx_clk, built here before the tree step, which then builds dl_clk alone
# (-clk_nets in CTS_ARGS). The derivation of the levels, sizes and spacing is in the plan
# (Clock trees). Every driver has at most eight loads, a clock gate takes the place of a driver
# two levels above the leaves and drives one buffer, and the SRAM clock pins get a short tree of
# their own from a buffer beside the pad.
set ::tree_fanout 8
set ::trunk_spacing 1300
# input capacitance times this gain is the most that a driver of the tree is given
set ::tree_gain 10.0
# widest half perimeter of a group, in um
set ::level_span {leaf 120 l2 500 sram 150 upper 100000}
set ::tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
# clock wire estimate, the platform's clock wire capacitance per um with 20% for detours
set ::wire_cap_per_um 0.000174
# most estimated load, in pF, of a driver two or more levels above the leaves: a buf_16 there
# took 0.19 to 0.30 ns for loads of 0.05 to 0.41 pF, which made most of clk's skew (run cts-2.0e)
set ::upper_load 0.20
set ::leaf_input_cap {}
foreach name $::tree_masters {
  dict set ::leaf_input_cap $name [get_property [lindex [get_lib_pins */$name/A] 0] capacitance]
}

proc pin_cap {term} {
  set name [[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]
  set lib_pin [lindex [get_lib_pins -quiet */$name] 0]
  if {$lib_pin eq ""} {
    utl::error FLW 951 "no timing view of pin $name"
  }
  return [get_property $lib_pin capacitance]
}

proc term_location {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most tree_fanout nodes by recursive bisection along the longer side; a node is
# {x y payload}
proc bisect {nodes groups} {
  set count [llength $nodes]
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # a group wider than the level allows is split further, so that an outlying sink gets a
  # driver of its own rather than stretching its neighbours' wire
  if {$groups <= 1 && ($count <= 1 || $width + $height <= $::max_span)} {
    return [list $nodes]
  }
  set groups [expr {max($groups, 2)}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]
  set left_groups [expr {$groups / 2}]
  set right_groups [expr {$groups - $left_groups}]
  set left [expr {int(round(double($count) * $left_groups / $groups))}]
  set left [expr {min($left, $left_groups * $::tree_fanout)}]
  set left [expr {max($left, $count - $right_groups * $::tree_fanout)}]
  return [concat [bisect [lrange $sorted 0 $left-1] $left_groups] \
    [bisect [lrange $sorted $left end] $right_groups]]
}

proc cluster {nodes} {
  set groups [expr {([llength $nodes] + $::tree_fanout - 1) / $::tree_fanout}]
  return [bisect $nodes $groups]
}

proc centre {nodes} {
  set x 0.0
  set y 0.0
  foreach node $nodes {
    set x [expr {$x + [lindex $node 0]}]
    set y [expr {$y + [lindex $node 1]}]
  }
  set count [llength $nodes]
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

# pins and a wire estimate, the half perimeter of the group and its driver scaled for the
# number of pins as a rectilinear Steiner tree
proc load_cap {nodes location} {
  set cap 0.0
  set xs [list [lindex $location 0]]
  set ys [list [lindex $location 1]]
  foreach node $nodes {
    set cap [expr {$cap + [lindex $node 3]}]
    lappend xs [lindex $node 0]
    lappend ys [lindex $node 1]
  }
  set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set steiner [expr {$perimeter * (1.0 + 0.07 * max(0, [llength $xs] - 3))}]
  return [expr {$cap + [ord::dbu_to_microns [expr {int($steiner)}]] * $::wire_cap_per_um}]
}

# the smallest tree buffer whose gain stays within tree_gain
proc sized_master {load} {
  foreach name $::tree_masters {
    if {$load <= $::tree_gain * [dict get $::leaf_input_cap $name]} {
      return $name
    }
  }
  return [lindex $::tree_masters end]
}

# leaf drivers are buf_2 or buf_4 by load, the level above them buf_8, and buf_16 higher up
proc level_master {level load} {
  if {$level eq "leaf"} {
    return [expr {$load <= $::tree_gain * [dict get $::leaf_input_cap sg13g2_buf_2] ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
  }
  if {$level eq "l2"} {
    return sg13g2_buf_8
  }
  if {$level eq "sram"} {
    return [sized_master $load]
  }
  return sg13g2_buf_16
}

proc new_driver {master name location loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach node $loads {
    set term [lindex $node 2]
    $term disconnect
    $term connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set input [$inst findITerm A]
  return [list {*}$location $input [dict get $::leaf_input_cap $master]]
}

# levels of at most tree_fanout nodes each until at most tree_fanout nodes are left
proc levels_above {count} {
  set levels 0
  while {$count > $::tree_fanout} {
    set count [expr {($count + $::tree_fanout - 1) / $::tree_fanout}]
    incr levels
  }
  return $levels
}

# a group of an upper level is halved until its estimated load is at most upper_load, since a
# driver's delay grows with its load and the upper groups differ most in wire; the level count
# stays as it was
proc split_by_load {group} {
  if {[llength $group] <= 1 || [load_cap $group [centre $group]] <= $::upper_load} {
    return [list $group]
  }
  return [concat {*}[lmap part [bisect $group 2] {split_by_load $part}]]
}

# a level of drivers above the nodes, named PREFIX_LEVEL_INDEX
proc add_level {nodes prefix level} {
  set ::max_span [ord::microns_to_dbu [dict get $::level_span [expr {$level in {leaf l2 sram} ? $level : "upper"}]]]
  set drivers {}
  set index 0
  set groups [cluster $nodes]
  # not at the top level, whose drivers the root takes, since its load is bounded by the fanout alone
  if {[regexp {^l[0-9]+$} $level] && $level ne "l2" && [levels_above [llength $groups]] > 0} {
    set split {}
    foreach group $groups {
      lappend split {*}[split_by_load $group]
    }
    # as long as no level is added above
    if {[levels_above [llength $split]] == [levels_above [llength $groups]]} {
      set groups $split
    }
  }
  foreach group $groups {
    set location [centre $group]
    set master [level_master $level [load_cap $group $location]]
    dict incr ::tree_counts $master
    lappend drivers [new_driver $master ${prefix}_${level}_$index $location $group]
    incr index
  }
  return $drivers
}

proc sink_node {term} {
  return [list {*}[term_location $term] $term [pin_cap $term]]
}

proc pad_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 952 "there is no port $port"
  }
  foreach term [[$bterm getNet] getITerms] {
    set inner [[$term getInst] findITerm p2c]
    if {$inner ne "NULL" && [$inner getNet] ne "NULL"} {
      return [list [$inner getNet] $inner]
    }
  }
  utl::error FLW 953 "port $port reaches no input pad"
}

proc build_tree {port name} {
  set ::tree_counts {}
  set block [ord::get_db_block]
  lassign [pad_net $port] root pad_term
  set flops {}
  set gates {}
  set srams {}
  foreach term [$root getITerms] {
    if {[$term isOutputSignal]} continue
    set master [[$term getInst] getMaster]
    set pin [[$term getMTerm] getName]
    if {[string match sg13g2_*lgcp_* [$master getName]] && $pin eq "CLK"} {
      lappend gates $term
    } elseif {[$master getName] in $::sram_masters} {
      lappend srams $term
    } elseif {[$master isSequential] && $pin eq "CLK"} {
      lappend flops $term
    } else {
      utl::error FLW 954 "$name: unexpected clock load [[$term getInst] getName]/$pin"
    }
  }

  # leaves of the ungated flops
  set leaves [add_level [lmap term $flops {sink_node $term}] clktree_$name leaf]
  set flop_leaves [llength $leaves]

  # A gate's flops are spread as far as their data paths take them, a median of 490 um (half
  # perimeter) and up to 1,090 um for a FIFO entry, more wire than a gate cell can drive. Each
  # gate therefore stands at the middle of its flops and drives one buffer beside it, which
  # drives at most eight leaves; the gate is fed from two levels above the leaves, so that gate,
  # buffer and leaf match the depth of the ungated flops. The gated leaves switch only while
  # their gate is open and are sized to their load, buf_8 at most.
  set gate_nodes {}
  set gated 0
  foreach term $gates {
    set gate [$term getInst]
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} continue
      if {![[[$load getInst] getMaster] isSequential] || [[$load getMTerm] getName] ne "CLK"} {
        utl::error FLW 955 "$name: gate [$gate getName] drives [[$load getInst] getName], not a flop clock"
      }
      lappend sinks [sink_node $load]
    }
    if {[llength $sinks] > $::tree_fanout * $::tree_fanout} {
      utl::error FLW 956 "$name: gate [$gate getName] has [llength $sinks] flops, more than [expr {$::tree_fanout * $::tree_fanout}]"
    }
    incr gated [llength $sinks]
    set location [centre $sinks]
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED

    set ::max_span [ord::microns_to_dbu [dict get $::level_span leaf]]
    set groups [cluster $sinks]
    if {[llength $groups] > $::tree_fanout} {
      set ::max_span [ord::microns_to_dbu [dict get $::level_span upper]]
      set groups [bisect $sinks $::tree_fanout]
    }
    set gate_leaves {}
    set index 0
    foreach group $groups {
      set leaf_location [centre $group]
      set master [sized_master [load_cap $group $leaf_location]]
      if {$master eq "sg13g2_buf_16"} {
        set master sg13g2_buf_8
      }
      dict incr ::tree_counts $master
      lappend gate_leaves [new_driver $master clktree_${name}_gate_[$gate getId]_$index $leaf_location $group]
      incr index
    }
    set master [sized_master [load_cap $gate_leaves $location]]
    dict incr ::tree_counts $master
    set driver [new_driver $master clktree_${name}_gated_[$gate getId] $location $gate_leaves]
    [lindex $driver 2] connect $output
    lappend gate_nodes [list {*}$location $term [pin_cap $term]]
  }

  # the gates stand beside the drivers two levels above the leaves
  set nodes [add_level $leaves clktree_$name l2]
  set nodes [add_level $nodes clktree_$name l3]
  set nodes [concat $nodes $gate_nodes]
  set level 4
  while {[llength $nodes] > $::tree_fanout} {
    set nodes [add_level $nodes clktree_$name l$level]
    incr level
  }
  # the last trunk buffer is the root, at the middle of the top level
  set root_location [centre $nodes]
  dict incr ::tree_counts sg13g2_buf_16
  set nodes [list [new_driver sg13g2_buf_16 clktree_${name}_root $root_location $nodes]]

  # a buffer beside the pad, since the pad drives a long wire slowly, then repeaters evenly
  # spaced at most trunk_spacing um apart on an L from there to the root
  set root_node [lindex $nodes 0]
  set pad_location [term_location $pad_term]
  set dx [expr {[lindex $root_node 0] - [lindex $pad_location 0]}]
  set dy [expr {[lindex $root_node 1] - [lindex $pad_location 1]}]
  set length [expr {abs($dx) + abs($dy)}]
  set repeaters [expr {int(ceil(double($length) / [ord::microns_to_dbu $::trunk_spacing])) - 1}]
  set repeaters [expr {max($repeaters, 0)}]
  set step [expr {$length / ($repeaters + 1)}]
  set previous $root_node
  for {set index $repeaters} {$index >= 0} {incr index -1} {
    set along [expr {$index * $step}]
    if {$along <= abs($dx)} {
      set location [list [expr {[lindex $pad_location 0] + ($dx < 0 ? -$along : $along)}] [lindex $pad_location 1]]
    } else {
      set rest [expr {$along - abs($dx)}]
      set location [list [lindex $root_node 0] [expr {[lindex $pad_location 1] + ($dy < 0 ? -$rest : $rest)}]]
    }
    dict incr ::tree_counts sg13g2_buf_16
    set previous [new_driver sg13g2_buf_16 clktree_${name}_trunk_$index $location [list $previous]]
  }
  set top [lindex $previous 2]
  $top disconnect
  $top connect $root

  # the SRAM clock pins, two levels from the pad
  if {[llength $srams] > 0} {
    set sram_nodes [add_level [lmap term $srams {sink_node $term}] clktree_$name sram]
    set sram_level 2
    while {[llength $sram_nodes] > 1} {
      set sram_nodes [add_level $sram_nodes clktree_$name sram_l$sram_level]
      incr sram_level
    }
    # from a buffer of their own beside the pad, so that the flops' trunk net carries only the
    # trunk's length: hung on the trunk's first net, the SRAM branch made it long enough for the
    # tree step's wire repair to add a buffer in every flop's path (0.16 ns, run trial-2.0c)
    set sram_trunk [new_driver sg13g2_buf_16 clktree_${name}_sram_trunk $pad_location [list [lindex $sram_nodes 0]]]
    dict incr ::tree_counts sg13g2_buf_16
    [lindex $sram_trunk 2] connect $root
  }

  puts "clock tree $name: [llength $flops] flops on $flop_leaves leaves, $gated behind [llength $gates] gates,\
 [llength $srams] SRAM pins, [expr {$level - 2}] levels and the root above the leaves, [expr {$repeaters + 1}] trunk buffers, cells $::tree_counts"
}

build_tree clk clk
build_tree rx_clk rx_clk
