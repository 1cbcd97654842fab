# PORT REGISTER BALANCE
# The tree builder leaves the registers of clk spread over about 1.5 ns at the slow corner, which the timing repair
# absorbs inside the block. Registers on port paths must stay near the mean arrival, because the port budgets count
# from it. Each group of port registers, either all registers behind one clock gate or the port registers on one
# leaf net, is moved towards the mean: an early group gets clock buffers in front of it, and a late group moves one
# level up the tree. The SRAM clock pins are not touched here (flow/sram_clocks.tcl).
source /opt/signoff/sdc.tcl
global port_balance_inserted port_balance_late port_balance_copied port_balance_raised
set block [ord::get_db_block]
# The routed repair runs one round on the extracted wires, with a wider window (port_balance_* set by the caller).
global port_balance_window port_balance_rounds port_balance_estimate port_balance_by_leaf port_balance_reuse
if {![info exists port_balance_window]} { set port_balance_window 0.12e-9 }
if {![info exists port_balance_by_leaf]} { set port_balance_by_leaf 0 }
if {![info exists port_balance_reuse]} { set port_balance_reuse 0 }
if {![info exists port_balance_rounds]} { set port_balance_rounds 8 }
if {![info exists port_balance_estimate]} { set port_balance_estimate 1 }
if {![info exists port_balance_inserted]} { set port_balance_inserted 0 }
if {![info exists port_balance_late]} { set port_balance_late 0 }
if {![info exists port_balance_copied]} { set port_balance_copied 0 }
if {![info exists port_balance_raised]} { set port_balance_raised 0 }
set balance_window $port_balance_window

set port_cells {}
foreach cell [concat \
    [get_fanout -from [get_ports {bin_in_* mod_in* pkt_rx_* pkt_tx_ready scan_in*}] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {bin_out_* mod_out* pkt_tx_* pkt_rx_ready scan_out*}] -flat -startpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} { dict set port_cells [$inst getName] 1 }
}

# Clock gate upstream of a register clock pin, through clock buffers, or nothing.
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {dlclkp} $master]} { return $inst }
    if {![regexp {clkbuf|clkinv|_buf_} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc group_location {iterms} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms] / $units}] [expr {$y / [llength $iterms] / $units}]]
}

for {set round 1} {$round <= $port_balance_rounds} {incr round} {
  if {$port_balance_estimate} { estimate_parasitics -placement }
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set times [lmap corners [dict values $latencies] {dict get $corners slow}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # Groups by clock gate or leaf net
  set groups {}
  dict for {pin corners} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $port_cells [[$iterm getInst] getName]]} continue
    set gate [expr {$port_balance_by_leaf ? "" : [clock_gate_above $iterm]}]
    set key [expr {$gate ne "" ? [list gate [$gate getName]] : [list leaf [[$iterm getNet] getName]]}]
    dict lappend groups $key [list $iterm [dict get $corners slow] [dict get $corners fast]]
  }

  # Early groups first, because insert_buffer refuses to work after a connection changed under the estimate
  set early {}
  set late {}
  set earliest 0.0
  set latest 0.0
  dict for {key members} $groups {
    set offset [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] - $mean}]
    set earliest [expr {min($earliest, $offset)}]
    set latest [expr {max($latest, $offset)}]
    if {abs($offset) <= $balance_window} continue
    if {$round == $port_balance_rounds} {
      puts [format "port balance: %s %+.3f ns, %d registers" $key [expr {$offset * 1e9}] [llength $members]]
    }
    lassign $key kind name
    if {$kind eq "gate"} {
      set targets [list [[$block findInst $name] findITerm CLK]]
    } else {
      set targets [lmap member $members {lindex $member 0}]
    }
    if {$offset < 0} {
      lappend early [list $targets $offset]
    } else {
      lappend late $targets
    }
  }
  set moved 0

  # Early: one clock buffer a round in front of the gate or the port registers of the leaf, sized for the load
  foreach entry $early {
    lassign $entry targets offset
    set pins [lmap iterm $targets {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set cell sky130_fd_sc_hd__clkbuf_4
    if {[llength $pins] > 4} { set cell sky130_fd_sc_hd__clkbuf_8 }
    if {[llength $pins] > 16} { set cell sky130_fd_sc_hd__clkbuf_16 }
    insert_buffer -buffer_cell $cell -load_pins $pins -location [group_location $targets] \
      -buffer_name port_balance_$port_balance_inserted -net_name port_balance_net_$port_balance_inserted
    incr port_balance_inserted
    incr moved
  }

  # Late: a balance buffer of an earlier round in front of the group is taken out again. Otherwise the group moves
  # one level up the tree on a copy of the buffer above its own, because hanging it on the upper net itself loaded
  # one leaf driver with 129 sinks and broke the clock slew limit. The copy is at least a clkbuf_8 and stands halfway
  # between the buffer it copies and its group. Copies placed at their groups loaded the net above with long wires
  # (0.84 ns of slew at the slow corner), and copies beside the buffer drove their groups over up to 900 um (183 ps
  # at the typical corner on one register, 132 ps on nine registers behind a clkbuf_4).
  foreach targets $late {
    set net [[lindex $targets 0] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {clkbuf|_buf_} [[[$driver getInst] getMaster] getName]]} continue
    set buffer [$driver getInst]
    set upper_net [[$buffer findITerm A] getNet]
    if {[llength [$upper_net getBTerms]]} continue
    if {$port_balance_reuse} {
      # The routed repair creates and removes no cell here, because the global router keeps the pins of removed
      # cells and crashed on them in antenna repair. A leaf buffer that drives only the group moves up one level
      # itself, at least a clkbuf_8, halfway between the buffer above and the group. Other groups are left.
      set upper_driver [$upper_net getFirstOutput]
      if {[llength [$net getITerms]] != [llength $targets] + 1 || $upper_driver eq "NULL"
          || ![regexp {clkbuf|_buf_} [[[$upper_driver getInst] getMaster] getName]]} {
        puts "port balance: [$net getName] left, its buffer drives other pins"
        continue
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[[$upper_driver getInst] findITerm A] getNet]
      if {[regexp {clkbuf_[124]$} [[$buffer getMaster] getName]]} {
        $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
      }
      lassign [[$upper_driver getInst] getLocation] upper_x upper_y
      lassign [group_location $targets] group_x group_y
      set units [$block getDbUnitsPerMicron]
      $buffer setLocation [expr {round(($upper_x + $group_x * $units) / 2.0)}] [expr {round(($upper_y + $group_y * $units) / 2.0)}]
      incr port_balance_raised
      incr moved
      continue
    }
    if {[string match *port_balance_* [$buffer getName]]} {
      set new_net $upper_net
    } else {
      set upper_driver [$upper_net getFirstOutput]
      if {$upper_driver eq "NULL" || ![regexp {clkbuf|_buf_} [[[$upper_driver getInst] getMaster] getName]]} continue
      set source_net [[[$upper_driver getInst] findITerm A] getNet]
      while {[$block findInst port_late_$port_balance_late] ne "NULL"} { incr port_balance_late }
      set master [[$upper_driver getInst] getMaster]
      if {[regexp {clkbuf_[124]$} [$master getName]]} { set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] }
      set copy [odb::dbInst_create $block $master port_late_$port_balance_late]
      set new_net [odb::dbNet_create $block port_late_net_$port_balance_late]
      $new_net setSigType CLOCK
      [$copy findITerm A] connect $source_net
      [$copy findITerm X] connect $new_net
      lassign [[$upper_driver getInst] getLocation] upper_x upper_y
      lassign [group_location $targets] group_x group_y
      set units [$block getDbUnitsPerMicron]
      $copy setLocation [expr {round(($upper_x + $group_x * $units) / 2.0)}] [expr {round(($upper_y + $group_y * $units) / 2.0)}]
      $copy setPlacementStatus PLACED
      incr port_balance_late
      incr port_balance_copied
    }
    foreach iterm $targets {
      $iterm disconnect
      $iterm connect $new_net
    }
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    incr moved
  }
  set fast_times [lmap corners [dict values $latencies] {dict get $corners fast}]
  set fast_mean [expr {[tcl::mathop::+ {*}$fast_times] / [llength $fast_times]}]
  set fast_offsets {}
  dict for {key members} $groups {
    lappend fast_offsets [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members] - $fast_mean}]
  }
  puts [format "port balance round %d: mean %.3f ns, %d groups from %+.3f to %+.3f ns (fast %+.3f to %+.3f), %d moved" \
    $round [expr {$mean * 1e9}] [dict size $groups] [expr {$earliest * 1e9}] [expr {$latest * 1e9}] \
    [expr {[tcl::mathfunc::min {*}$fast_offsets] * 1e9}] [expr {[tcl::mathfunc::max {*}$fast_offsets] * 1e9}] $moved]
  if {!$moved} break
}
puts "port balance: $port_balance_inserted buffers inserted, $port_balance_copied buffers copied for late groups,\
  $port_balance_raised leaf buffers moved up"
