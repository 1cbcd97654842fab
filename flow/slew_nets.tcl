# NETS NEAR THE SLEW LIMIT
# The estimates that repair works on read 17% less slew than the extraction on the median net that sign-off found
# over the limit, and up to 40% less. Nets that the extraction puts within 10% of the SDC's 0.5 ns are collected on
# the extracted wires, and flow/long_wires.tcl repairs them with a 30% margin. The limit is lowered for this report
# only.
set_max_transition 0.45 [current_design]
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set_max_transition 0.5 [current_design]
set ::long_wire_extra [dict create]
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [sta::find_pin $name]]
  }
  if {$net ne ""} { dict set ::long_wire_extra [[sta::sta_to_db_net $net] getName] 1 }
}
set ::long_wire_margin 30
puts "nets near the slew limit: [dict size $::long_wire_extra]"
