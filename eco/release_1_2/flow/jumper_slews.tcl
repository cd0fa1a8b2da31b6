# slews at the gates that the metal change bridged, at slow on sign-off's own parasitics; sign-off's
# electrical check holds every pin to its limit, and this prints the two for the release record
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc constraints/func.sdc
read_spef $::env(JUMPER_SPEF)
set_propagated_clock [all_clocks]

foreach name [split $::env(JUMPER_PINS)] {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    puts "jumper slews: no pin $name"
    exit 1
  }
  report_slews $pin
}
puts "jumper slews: done"
