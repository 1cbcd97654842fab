# CLOCK WIRES
# The tree builder and the leaf split leave clock nets that run 1 to 2.5 mm from their driver, and their wire alone
# gave up to 1.1 ns of slew at the slow corner. Every clock net is walked from the clock ports, and each group of
# sinks more than 800 um from its driver gets a clock buffer 700 um along the way, until no wire is longer. At
# 400 um the buffers spread the tree's arrivals enough to take 3,483 hold buffers, and global routing overflowed in
# the lane band.
set wire_block [ord::get_db_block]
set wire_units [expr {double([$wire_block getDbUnitsPerMicron])}]
set wire_max 800.0
set wire_step 700.0
set wire_tile 200.0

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

set queue [lmap port {clk pkt_clk} {[$wire_block findBTerm $port] getNet}]
set visited [dict create]
set wire_buffers 0
estimate_parasitics -placement
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set origin [clock_wire_driver_location $net $wire_units]
  if {$origin eq ""} continue
  lassign $origin origin_x origin_y

  # Sinks and the clock cells below them
  set far [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {clkbuf|clkinv|dlclkp|__buf_|__inv_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set x [expr {$x / $wire_units}]
    set y [expr {$y / $wire_units}]
    if {abs($x - $origin_x) + abs($y - $origin_y) <= $wire_max} continue
    set tile [expr {int($x / $wire_tile)}],[expr {int($y / $wire_tile)}]
    dict lappend far $tile [list [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] $x $y]
  }

  # One buffer for each distant group
  dict for {tile sinks} $far {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    set fraction [expr {$wire_step / (abs($x - $origin_x) + abs($y - $origin_y))}]
    set location [list [expr {$origin_x + ($x - $origin_x) * $fraction}] [expr {$origin_y + ($y - $origin_y) * $fraction}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [lmap sink $sinks {lindex $sink 0}] \
      -location $location -buffer_name clock_wire_$wire_buffers -net_name clock_wire_net_$wire_buffers
    set new_net [[sta::sta_to_db_pin [lindex $sinks 0 0]] getNet]
    $new_net setSigType CLOCK
    lappend queue $new_net
    incr wire_buffers
  }
}
estimate_parasitics -placement
puts "clock wires: $wire_buffers clock buffers on [dict size $visited] clock nets"
