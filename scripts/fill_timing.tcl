# one mode at one corner from a given SPEF, as sign-off times it: the corner's libraries, the mode's
# constraints read from the project's root, propagated clocks and on-chip variation
foreach library $::env(FILL_LIBS) {
  read_liberty $library
}
read_db $::env(FILL_ODB)
set ::clock_tree_built 1
set here [pwd]
cd $::env(FILL_ROOT)
read_sdc $::env(FILL_SDC)
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(FILL_SPEF)

set out [open $::env(FILL_OUT) w]
set count $::env(FILL_PATHS)

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# the nets between pads and ports are special nets, which the extraction leaves out
proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [get_ports -quiet [get_full_name $net]] ne ""} {
    return ""
  }
  get_full_name $net
}

# the worst path of each endpoint in each path group, and the nets of the worst endpoints: launch
# clock and data, and the capture clock, which for an output check is the clock's own path to its port
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends]
  set listed {}
  set counted {}
  foreach end $ends {
    set role [$end check_role]
    set port [expr {[[$end pin] is_top_level_port] ? 1 : 0}]
    set endpoint [get_full_name [$end pin]]
    set start [sta::get_property $end startpoint]
    set start [expr {$start eq "NULL" ? "" : [get_full_name $start]}]
    puts $out [join [list slack $side $role $port [ns [$end slack]] $endpoint $start] \t]
    set check "$role $port"
    if {[dict exists $listed $endpoint] || [dict exists $counted $check] && [dict get $counted $check] >= $count} {
      continue
    }
    dict set listed $endpoint 1
    dict incr counted $check
    set nets {}
    foreach pin [[$end path] pins] {
      lappend nets [net_of $pin]
    }
    set target [$end target_clk_path]
    if {$target ne "NULL"} {
      foreach pin [$target pins] {
        lappend nets [net_of $pin]
      }
    } elseif {[$end target_clk] ne "NULL"} {
      foreach source [[$end target_clk] sources] {
        foreach pin [get_fanin -to $source -flat] {
          lappend nets [net_of $pin]
        }
      }
    }
    foreach net [lsort -unique $nets] {
      if {$net ne ""} {
        puts $out [join [list net $side $endpoint $net] \t]
      }
    }
  }
  puts $out [join [list worst $side [ns [sta::worst_slack_cmd $side]]] \t]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3

# downlink output muxes: the data select's earliest arrival after the forwarded clock's select
if {$::env(FILL_MODE) ne "shift"} {
  set clock_select [get_pins u_core.u_dl_tx.u_fclk_mux.u_cell/S]
  set clock_rise [get_property $clock_select arrival_max_rise]
  set clock_fall [get_property $clock_select arrival_max_fall]
  foreach select [get_pins -of_objects [get_cells {u_core.u_dl_tx.g_data_mux*.u_mux.u_cell u_core.u_dl_tx.u_valid_mux.u_cell}] -filter "lib_pin_name == S"] {
    set rise [expr {[get_property $select arrival_min_rise] - $clock_rise}]
    set fall [expr {[get_property $select arrival_min_fall] - $clock_fall}]
    puts $out [join [list lag [get_full_name $select] [format %.6f [expr {min($rise, $fall)}]]] \t]
  }
}
puts $out end
close $out
puts "fill timing: done"
