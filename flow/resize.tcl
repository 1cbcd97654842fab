# AFTER REPAIR AT PLACEMENT
# The constant nets are mended here rather than at the floorplan, because a change to the netlist before global
# placement moved the multipliers of lane 0 towards the corridor and global routing overflowed there.
set flow_dir [file dirname [info script]]
source $flow_dir/tie_buffers.tcl
set tie_cell [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0]
foreach tie_pin {LO HI} {
  repair_tie_fanout -separation 0 [get_name [get_property $tie_cell library]]/sky130_fd_sc_hd__conb_1/$tie_pin
}

source $flow_dir/sram_pin_buffers.tcl
source $flow_dir/long_wires.tcl
