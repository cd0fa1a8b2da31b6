# one mode at one corner, as sign-off reads it: a single corner loaded, the mode's own
# constraints and propagated clocks
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/$::env(TIMING_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/corner_rc.tcl
set routed [lsearch -exact [lmap net [[ord::get_db_block] getNets] {expr {[$net getWire] ne "NULL"}}] 1]
if {$routed >= 0} {
  # the extraction reaches the timer only through a SPEF read back
  set spef $::env(RESULTS_DIR)/timing_$::env(TIMING_MODE)_$::env(CORNERS).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef [corner_spef $spef $::env(CORNERS)]
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set corner $::env(CORNERS)
set mode $::env(TIMING_MODE)

# worst paths of each group
puts "timing: $mode at $corner from $::env(TIMING_DATABASE)"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3

# clock arrival at the registers on port paths, against the mean of each clock; a register on
# the inverted clock is reached half a period after the source edge
proc latency {register clock} {
  set pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  return [expr {$rise > $fall ? $rise - [get_property $clock period] / 2.0 : $rise}]
}

set registers {}
foreach port [get_ports {rx_valid rx_ctl rx_i0[*] rx_q0[*] rx_i1[*] rx_q1[*]}] {
  foreach path [find_timing_paths -from $port -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] ne ""} {
      dict set registers [get_property [get_property $path endpoint_clock] name] [get_full_name $cell] $cell
    }
  }
}
foreach port [get_ports {dl_valid dl_data[*] bist_done bist_fail}] {
  foreach path [find_timing_paths -to $port -group_path_count 100 -endpoint_path_count 100] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne "" && [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] ne ""} {
      dict set registers [get_property [get_property $path startpoint_clock] name] [get_full_name $cell] $cell
    }
  }
}
dict for {name cells} $registers {
  set clock [get_clocks $name]
  set arrivals [lmap cell [dict values $cells] {latency $cell $clock}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "port registers: %-8s %4d registers, clock at %.3f to %.3f ns, mean %.3f, furthest %.3f ns from it" \
    $name [llength $arrivals] $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
}

# downlink output muxes: the data select must follow the forwarded clock's select at every mux;
# test_mode holds the data select in shift mode
if {$mode eq "shift"} {
  puts "timing: done"
  exit
}
set clock_select [get_pins u_core.u_dl_tx.u_fclk_mux.u_cell/S]
set clock_rise [get_property $clock_select arrival_max_rise]
set clock_fall [get_property $clock_select arrival_max_fall]
puts [format "output muxes: dl_fclk select rises at %.3f and falls at %.3f ns" $clock_rise $clock_fall]
foreach select [get_pins -of_objects [get_cells {u_core.u_dl_tx.g_data_mux*.u_mux.u_cell u_core.u_dl_tx.u_valid_mux.u_cell}] -filter "lib_pin_name == S"] {
  set rise [expr {[get_property $select arrival_min_rise] - $clock_rise}]
  set fall [expr {[get_property $select arrival_min_fall] - $clock_fall}]
  lappend lags [expr {min($rise, $fall)}]
  puts [format "output muxes: %-45s select lags by %.3f rising, %.3f falling" [get_full_name $select] $rise $fall]
}
puts [format "output muxes: smallest lag %.3f ns, spread %.3f ns" [tcl::mathfunc::min {*}$lags] \
  [expr {[tcl::mathfunc::max {*}$lags] - [tcl::mathfunc::min {*}$lags]}]]
puts "timing: done"
