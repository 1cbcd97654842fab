# CLOCK WIRES
# The tree builder and the leaf split leave clock nets that run 1 to 2.5 mm from their driver, and their wire alone
# gave up to 1.1 ns of slew at the slow corner. Every clock net is walked from the clock ports, and each group of
# sinks more than 800 um from its driver gets a clock buffer 700 um along the way, until no wire is longer. At
# 400 um the buffers spread the tree's arrivals enough to take 3,483 hold buffers, and global routing overflowed in
# the lane band.
set ::wire_block [ord::get_db_block]
set ::wire_units [expr {double([$::wire_block getDbUnitsPerMicron])}]
set ::wire_tile 200.0

proc clock_wire_driver_location {net units} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [lrange [$driver getAvgXY] 1 2] x y
    return [list [expr {$x / $units}] [expr {$y / $units}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  return ""
}

# One clock buffer for each group of sinks beyond wire_max, wire_step along the way. Returns the clock nets below
# this one, the new ones among them.
proc clock_wire_split {net wire_max wire_step} {
  set below {}
  set origin [clock_wire_driver_location $net $::wire_units]
  if {$origin eq ""} { return $below }
  lassign $origin origin_x origin_y

  # Sinks and the clock cells below them
  set far [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {clkbuf|clkinv|dlclkp|__buf_|__inv_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend below [$output getNet] }
      }
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set x [expr {$x / $::wire_units}]
    set y [expr {$y / $::wire_units}]
    if {abs($x - $origin_x) + abs($y - $origin_y) <= $wire_max} continue
    set tile [expr {int($x / $::wire_tile)}],[expr {int($y / $::wire_tile)}]
    dict lappend far $tile [list [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] $x $y]
  }

  # One buffer for each distant group
  dict for {tile sinks} $far {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    set fraction [expr {$wire_step / (abs($x - $origin_x) + abs($y - $origin_y))}]
    set location [list [expr {$origin_x + ($x - $origin_x) * $fraction}] [expr {$origin_y + ($y - $origin_y) * $fraction}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [lmap sink $sinks {lindex $sink 0}] \
      -location $location -buffer_name clock_wire_$::wire_buffers -net_name clock_wire_net_$::wire_buffers
    set new_net [[sta::sta_to_db_pin [lindex $sinks 0 0]] getNet]
    $new_net setSigType CLOCK
    lappend below $new_net
    incr ::wire_buffers
  }
  return $below
}

set queue [lmap port {clk pkt_clk} {[$::wire_block findBTerm $port] getNet}]
set visited [dict create]
set ::wire_buffers 0
estimate_parasitics -placement
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] $net
  lappend queue {*}[clock_wire_split $net 800.0 700.0]
}
estimate_parasitics -placement
puts "clock wires: $::wire_buffers clock buffers on [dict size $visited] clock nets"

# SLOW CLOCK NETS
# A few nets of the tree's top levels feed clock gates spread over a millimetre from one buffer, and reached 0.78 ns
# of slew at the slow corner without any single sink beyond 800 um. Each clock net whose estimate at the slow corner
# is over 0.35 ns, which leaves room for the extracted wires, is split again at 400 um. Only these nets get it, so
# the tree's arrivals stay as they were elsewhere.
set slow_nets {}
dict for {name net} $visited {
  if {[$net isSpecial] || [$net getSigType] eq "GROUND" || [$net getSigType] eq "POWER"} continue
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew ne ""} { set slew [expr {max($slew, $pin_slew)}] }
  }
  if {$slew > 0.35} { lappend slow_nets $net }
}
set slow_buffers $::wire_buffers
set queue $slow_nets
set split [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $split [$net getName]]} continue
  dict set split [$net getName] 1
  foreach below [clock_wire_split $net 400.0 350.0] {
    if {[string match clock_wire_net_* [$below getName]]} { lappend queue $below }
  }
}
estimate_parasitics -placement
puts "clock wires: [expr {$::wire_buffers - $slow_buffers}] clock buffers on [llength $slow_nets] slow clock nets"
