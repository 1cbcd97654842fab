# LONG WIRES
# The resizer spaces its repeaters by the estimated wire, and on the routed design many of the nets longer than
# about 450 um came out over the slew limit, output ports among them (1.5 mm from a buf_16 to bin_out_i[42]). Every
# signal net whose pins span more than 450 um gets repeaters at that spacing. Nets with more than 16 loads, clock
# and constant nets and the scan controls are left to their own repair.
set long_block [ord::get_db_block]
set long_units [expr {double([$long_block getDbUnitsPerMicron])}]
set long_length 450.0
# The routed repair adds the nets that the extraction found near the limit, with a wider margin.
# The ECO repairs only those nets, to keep its changes few.
global long_wire_extra long_wire_margin long_wire_only_extra
if {![info exists long_wire_extra]} { set long_wire_extra {} }
if {![info exists long_wire_margin]} { set long_wire_margin 20 }
if {![info exists long_wire_only_extra]} { set long_wire_only_extra 0 }

# Clock network
source [file join [file dirname [info script]] clock_nets.tcl]
set clock_nets [clock_net_names $long_block]

set long_nets {}
foreach net [$long_block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] == 0 || [$net getITermCount] + [$net getBTermCount] > 17} continue
  if {[dict exists $clock_nets [$net getName]]} continue
  if {[lsearch -exact {scan_en scan_mode} [$net getName]] >= 0} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match *conb* [[[$driver getInst] getMaster] getName]]} continue
  set box [$net getTermBBox]
  if {[dict exists $long_wire_extra [$net getName]]
      || (!$long_wire_only_extra && ([$box dx] + [$box dy]) / $long_units > $long_length)} {
    set iterm [lindex [$net getITerms] 0]
    lappend long_nets [get_nets -of_objects [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  }
}

set long_before [llength [$long_block getInsts]]
foreach net $long_nets {
  rsz::repair_net_cmd $net [sta::distance_ui_sta $long_length] $long_wire_margin 10
}
puts "long wires: [llength $long_nets] nets, [expr {[llength [$long_block getInsts]] - $long_before}] cells added"
