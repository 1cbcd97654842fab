source [file join [file dirname [info script]] clock_detours.tcl]

# ANTENNA REPAIR
# The margin leaves room for the difference between the global route's estimate and the detailed wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
