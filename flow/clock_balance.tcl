# CLOCK BALANCE
# The tree builder puts the clock gates and the SRAM clock pins on a tree of their own and balances it only coarsely
# against the free registers, which left the arrivals of clk spread over 1.4 ns at the slow corner. Each group of sinks
# on one leaf net that arrives early gets a clock buffer in front of it, one a round, until every group lies within the
# window below the latest group. The SRAM clock pins count as sinks, so they end up balanced with their registers.
source /opt/signoff/sdc.tcl
set balance_clock clk
set balance_corner slow
set balance_window 0.12e-9
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^clk[01]$} [[$iterm getMTerm] getName]]} { lappend macro_clock_pins [$inst getName]/[[$iterm getMTerm] getName] }
  }
}

proc sink_groups {balance_clock balance_corner macro_clock_pins} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $balance_clock]
  foreach name $macro_clock_pins {
    set pin [sta::find_pin $name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set latencies $pin [dict get $found $balance_clock]
  }
  set groups {}
  dict for {pin corners} $latencies {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend groups [$net getName] [list $pin [dict get $corners $balance_corner]]
  }
  return $groups
}

# The target is the latest group of the first round, and stays fixed, because a buffer can overshoot its group past
# it. A group gets as many buffers as the last round's delay a buffer fits into its distance below the target, while
# that distance is more than 60% of it. The buffer that drives the group is sized for its load, with room for the
# spread of a leaf, and the SRAM clock pins count as eight loads each.
set inserted 0
set stage_delay 0.25e-9
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set groups [sink_groups $balance_clock $balance_corner $macro_clock_pins]
  set means {}
  dict for {net sinks} $groups {
    set times [lmap sink $sinks {lindex $sink 1}]
    dict set means $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  } else {
    set added 0.0
    set count 0
    dict for {net buffers} $buffered {
      if {![dict exists $means $net]} continue
      set added [expr {$added + [dict get $means $net] - [dict get $before $net]}]
      incr count $buffers
    }
    if {$count} { set stage_delay [expr {$added / $count}] }
  }
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set early [dict filter $means script {net mean} { expr {$mean < $target - 0.6 * $stage_delay} }]
  puts [format "balance round %d: %d groups from %.3f to %.3f ns, target %.3f ns, buffer delay %.3f ns, %d early" \
    $round [dict size $means] [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {$target * 1e9}] \
    [expr {$stage_delay * 1e9}] [dict size $early]]
  if {![dict size $early]} break

  set units [$block getDbUnitsPerMicron]
  set buffered {}
  set before {}
  dict for {net mean} $early {
    set pins [lmap sink [dict get $groups $net] {lindex $sink 0}]
    set x 0.0
    set y 0.0
    set load 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr load [expr {[[[$iterm getInst] getMaster] isBlock] ? 8 : 1}]
    }
    set location [list [expr {$x / [llength $pins] / $units}] [expr {$y / [llength $pins] / $units}]]
    set cell [expr {$load > 10 ? "sky130_fd_sc_hd__clkbuf_16" : $load > 3 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
    set buffers [expr {max(1, min(4, round(($target - $mean) / $stage_delay)))}]
    for {set index 0} {$index < $buffers} {incr index} {
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
      incr inserted
    }
    set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    dict set buffered [$new_net getName] $buffers
    dict set before [$new_net getName] $mean
  }
}
puts "balance: $inserted buffers inserted"
