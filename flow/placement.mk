# PLACEMENT
# The timing-driven placer repairs the whole netlist twice inside global placement, which took 30 minutes
# at this size, so placement stays wirelength-driven and the resize step repairs each net once.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
# SRAM and port registers are held beside their pins through global placement.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)interface_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)interface_release.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)connect_supplies.tcl
