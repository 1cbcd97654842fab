# ANTENNA NETS ROUTED AGAIN
# Diodes alone cannot mend a long met4 run into an SRAM pin, since the met4 side-area ratio tops out at 11,600 with
# any diode area. A net still over the rule after the rounds of diode repair loses its wires and is routed again,
# with one more round of repair.
proc antenna_net_names {report} {
  check_antennas -report_file $report
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  return [lsort -unique $names]
}

proc antenna_route_again {names reroute_args repair_args report} {
  puts "antenna nets routed again: [join $names {, }]"
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$reroute_args
  if {[llength [antenna_net_names $report]] > 0} {
    repair_antennas
    detailed_route {*}$repair_args
  }
  return [antenna_net_names $report]
}
