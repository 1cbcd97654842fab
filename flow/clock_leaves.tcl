# LEAF SPLIT
# The tree builder puts sinks up to 1 mm apart on one leaf net, the SRAM clock pins above all, which gave 0.8 ns of
# clock slew at the slow corner. The sinks of each leaf net are grouped by tiles of 80 um. Every group with no sink
# within 80 um of the leaf driver gets two clock buffers, the largest one beside the driver for the long wire and one
# sized for its load at its centre. The port balance that follows evens out the extra delay where a port register
# sees it, and timing repair absorbs it elsewhere.
set split_distance 80.0
set ::split_repeater_spacing 350.0
set split_block [ord::get_db_block]
set split_units [$split_block getDbUnitsPerMicron]

proc pin_location {iterm units} {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

proc near {a b distance} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) <= $distance && abs([lindex $a 1] - [lindex $b 1]) <= $distance}]
}

# Sinks by leaf net
# A leaf net is one that reaches a register or SRAM clock pin, and every input on it counts as a sink, clock gates too.
set leaf_sinks [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet */u_sram/clk*]] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $leaf_sinks [$net getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $iterm]
    }
  }
  dict set leaf_sinks [$net getName] $sinks
}

# Macro outlines with a 10 um margin: a repeater that would stand on one goes to the nearest side.
set ::split_macro_boxes {}
foreach inst [$split_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::split_macro_boxes [list [expr {[$box xMin] / double($split_units) - 10}] \
      [expr {[$box yMin] / double($split_units) - 10}] [expr {[$box xMax] / double($split_units) + 10}] \
      [expr {[$box yMax] / double($split_units) + 10}]]
  }
}
proc off_macros {location} {
  lassign $location x y
  foreach box $::split_macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} continue
    set sides [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
      [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
    return [lrange [lindex [lsort -real -index 0 $sides] 0] 1 2]
  }
  return $location
}

set split_nets 0
set split_buffers 0
set split_repeaters 0
dict for {net_name sinks} $leaf_sinks {
  set net [$split_block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength $sinks] < 2} {
    continue
  }
  set driver_location [pin_location $driver $split_units]

  # Clusters by tile
  set clusters [dict create]
  foreach sink $sinks {
    lassign $sink pin iterm
    set location [pin_location $iterm $split_units]
    set tile [lmap coordinate $location {expr {int($coordinate / $split_distance)}}]
    dict lappend clusters $tile [list $iterm $location $pin]
  }
  set clusters [dict values $clusters]
  if {[llength $clusters] < 2} {
    continue
  }

  # Buffers for distant clusters
  set split 0
  foreach cluster $clusters {
    set x 0.0
    set y 0.0
    set load 0
    set at_driver 0
    foreach member $cluster {
      lassign [lindex $member 1] member_x member_y
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
      incr load [expr {[[[[lindex $member 0] getInst] getMaster] isBlock] ? 8 : 1}]
      if {[near [lindex $member 1] $driver_location $split_distance]} {
        set at_driver 1
      }
    }
    if {$at_driver} {
      continue
    }
    set count [llength $cluster]
    set location [list [expr {$x / $count}] [expr {$y / $count}]]
    set cell [expr {$load > 16 ? "sky130_fd_sc_hd__clkbuf_16" : $load > 6 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
    set pins [lmap member $cluster {lindex $member 2}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins -location $driver_location \
      -buffer_name clock_leaf_$split_buffers -net_name clock_leaf_net_$split_buffers
    incr split_buffers
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name clock_leaf_$split_buffers -net_name clock_leaf_net_$split_buffers
    incr split_buffers
    # Repeaters on the long wire
    # route-6b's extraction put the slow corner's slew at 0.52 to 0.69 ns on the three wires of 607 to 787 um between
    # the two buffers, which ran on met1 and met2 at up to 1.2 kohm. A wire longer than the repeater spacing gets
    # clkbuf_16 repeaters spaced evenly between the two, each inserted ahead of the one after it.
    set distance [expr {abs([lindex $location 0] - [lindex $driver_location 0])
      + abs([lindex $location 1] - [lindex $driver_location 1])}]
    set repeaters [expr {int(ceil($distance / $::split_repeater_spacing)) - 1}]
    set next_input [get_pins -of_objects [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]] \
      -filter "direction == input"]
    for {set k 1} {$k <= $repeaters} {incr k} {
      set fraction [expr {double($k) / ($repeaters + 1)}]
      set at [list [expr {[lindex $location 0] + ([lindex $driver_location 0] - [lindex $location 0]) * $fraction}] \
        [expr {[lindex $location 1] + ([lindex $driver_location 1] - [lindex $location 1]) * $fraction}]]
      set at [off_macros $at]
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $next_input -location $at \
        -buffer_name clock_leaf_$split_buffers -net_name clock_leaf_net_$split_buffers
      incr split_buffers
      incr split_repeaters
      set next_input [get_pins -of_objects [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects $next_input] -filter "direction == output"]] \
        -filter "direction == input"]
    }
    set split 1
  }
  incr split_nets $split
}
estimate_parasitics -placement
puts "leaf split: $split_nets leaf nets split with $split_buffers clock buffers, $split_repeaters of them repeaters"
