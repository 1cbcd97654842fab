# CLOCK INPUT
# The root of the clk tree lies about 1.3 mm from the port, too far for the port's driver, so a buffer at the port
# drives that wire.
set clock_port [[ord::get_db_block] findBTerm clk]
set port_box [$clock_port getBBox]
set units [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk -buffer_name clock_input -net_name clock_input_net \
  -location [list [expr {[$port_box xMax] / double($units) + 5.0}] [expr {[$port_box yMin] / double($units)}]]

# SCAN CONTROLS, SRAM CLOCK PINS AND PORT BALANCE
set flow_dir [file dirname [info script]]
source $flow_dir/scan_enable.tcl
source $flow_dir/sram_clocks.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $flow_dir/clock_leaves.tcl
source $flow_dir/clock_wires.tcl
source $flow_dir/port_balance.tcl

# CONSTRAINTS WITH THE TREE
# The flow has dropped SDC_FILE by this stage, so the constraints come back under a name of their own. With the
# tree built, the clocks propagate and the port budgets count from the registers' mean clock arrival. They are read
# once, after the balance, because the reference pins of the budgets can't be replaced later.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
estimate_parasitics -placement

# SETUP REPAIR
repair_timing_helper -setup

# HOLD REPAIR
# The kit update bans the delay cells, and a delay cell turned into a buffer loses most of its delay, so hold
# is repaired with plain buffers from the start.
set_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf4s*}
repair_timing_helper -hold

# LEGALIZATION
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
