# CORNER
# One corner a session, because with several loaded the fast view takes the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
read_liberty $::env(VIEW_LIBERTY)
foreach lib [glob $::env(KIT_COPY)/lib/*_TT_1p8V_25C.lib] {
  read_liberty $lib
}

# DESIGN
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# The constraints are read without their driving cell, because write_timing_model counts it into every arc, and the
# chip's hold read from the view would come out better than flat timing by that delay.
set sdc [open $::env(FUNC_SDC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $sdc] {}]
close $sdc
eval $constraints

# The view carries the block's own delays only, so the ports get an ideal edge and the clock no source latency.
set_input_transition 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name grouper_$corner $::env(VIEW_DIR)/grouper_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/grouper.lef
}
