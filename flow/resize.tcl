# AFTER REPAIR AT PLACEMENT
source [file join [file dirname [info script]] sram_pin_buffers.tcl]
source [file join [file dirname [info script]] long_wires.tcl]
