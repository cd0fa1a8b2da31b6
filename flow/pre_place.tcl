source [file dirname [info script]]/output_muxes.tcl
source [file dirname [info script]]/sram_registers.tcl
