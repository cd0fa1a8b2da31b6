source [file dirname [info script]]/corner_rc.tcl
source [file dirname [info script]]/output_muxes.tcl
source [file dirname [info script]]/sram_registers.tcl
