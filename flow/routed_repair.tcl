# EXTRACTED PARASITICS
# The wires are read with the kit's max rules at the slow corner and its min rules at the fast one, as sign-off reads
# them. OpenRCX leaves wires that the detailed router then rejects (DRT-1010), so it runs in a process of its own.
set rules_stem $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set corner_rules [dict create slow max fast min]
set extract_runs {}
foreach corner $::env(CORNERS) {
  lappend extract_runs $::env(RESULTS_DIR)/5_3_repair_$corner.spef $rules_stem.[dict get $corner_rules $corner].calibre
}
set ::env(EXTRACT_DATABASE) $::env(RESULTS_DIR)/5_2_route.odb
set ::env(EXTRACT_RUNS) $extract_runs
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_repair_$corner.spef
}
set_propagated_clock [all_clocks]
puts "before repair, extracted:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
puts "slew violations: [sta::max_slew_violation_count]"

# DATABASE BEFORE REPAIR
# Cells and net connections are recorded, so that only the nets that repair touches lose their wires.
set block [ord::get_db_block]
proc net_pins { net } {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
proc inst_state { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [inst_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}

# CLOCK LEAVES
# The clock-pin limit is 150 ps at the typical corner, which is about 0.2 ns at the slow one. A leaf driver over it is
# resized up to the largest clock buffer.
set clock_slew_limit 0.2
set clock_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set db [ord::get_db]
set leaf_slew [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet */u_sram/clk*]] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set name [get_full_name $net]
  set slew [get_property $pin slew_max]
  if {![dict exists $leaf_slew $name] || [dict get $leaf_slew $name] < $slew} {
    dict set leaf_slew $name $slew
  }
}
set resized_clock_drivers 0
dict for {name worst} $leaf_slew {
  if {$worst <= $clock_slew_limit} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {$driver eq ""} {
    puts "clock leaf $name: [format %.3f $worst] ns, driven by a port"
    continue
  }
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set size [lsearch $clock_buffers [[$driver_inst getMaster] getName]]
  if {$size < 0 || $size == [llength $clock_buffers] - 1} {
    puts "clock leaf $name: [format %.3f $worst] ns, driver [[$driver_inst getMaster] getName] kept"
    continue
  }
  set larger [$db findMaster [lindex $clock_buffers end]]
  puts "clock leaf $name: [format %.3f $worst] ns, [$driver_inst getName] to [$larger getName]"
  $driver_inst swapMaster $larger
  incr resized_clock_drivers
}
puts "clock leaf drivers resized: $resized_clock_drivers"

# PORT REGISTERS
# Sign-off holds every register on a port path within 0.5 ns of the mean arrival of all registers, at every corner.
# The extracted wires can shift a group that the tree stage left in its window, so one more round of the same
# balance runs here, on the extracted wires, for groups more than 0.3 ns away.
set ::port_balance_window 0.3e-9
set ::port_balance_rounds 1
set ::port_balance_estimate 0
source [file join [file dirname [info script]] port_balance.tcl]

# GLOBAL ROUTES
# The resizer builds its buffer trees from global routes, which a routed database doesn't keep, so they are made
# again, with the layer adjustments of the route stage. They come after the balance, because a late group's copy
# adds a net that the incremental router has no route for at the estimate (EST-0005).
source [file join [file dirname [info script]] route_setup.tcl]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_routed_repair_start.rpt
global_route -start_incremental

# ESTIMATED PARASITICS
# The resizer stalls on nets that carry extracted parasitics, so repair works on the global-route estimate, as in the
# route stage. The clock leaves above were judged on the extracted wires.
estimate_parasitics -global_routing

# The long-wire repeaters of the placement stage are not repeated here. On the global-route estimate the resizer
# could not build the tree of a net whose driver shares a routing cell with a load (RSZ-0074), and the legalizer
# then crashed. On the placement estimate they changed about 2,500 nets, and the incremental router did not finish
# routing them in 20 minutes.

# HOLD, SLEW AND CAPACITANCE
# The route stage repairs slew before hold, so the nets of its hold buffers were never checked for slew. Here slew
# is repaired after hold as well. Most of the misses that sign-off reads on the extracted wires lie within 10% of the
# limit, so repair aims 10% below it. A 20% margin changed 5,291 cells, and the detailed router then took 35
# minutes. The delay cells stay unused, as in the tree stage, because the kit update bans them. The filler step
# doesn't apply the platform's list of unused cells, and without it repair took a probe cell, whose supply pin is on
# met5, for a buffer.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf4s*}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.1
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.1

# LEGALIZATION
# Cells that repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [inst_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set locked_placement [catch {detailed_placement} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$locked_placement} {
  puts "legalization with locked cells failed ($message), so every cell may move"
  detailed_placement
}
check_placement -verbose
global_connect

# WIRES OF TOUCHED NETS
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [inst_state $inst]} {
    incr changed_cells
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set moved 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [inst_state [$iterm getInst]]} {
      set moved 1
      break
    }
  }
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rewired
  }
}
puts "routed repair: $changed_cells cells new, resized or moved, $rewired nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_routed_repair.rpt

# DETAILED ROUTING
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1] $route_args]
detailed_route {*}$route_args
write_db $::env(RESULTS_DIR)/5_3_repair_routed.odb

# ANTENNAS
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/repair_antennas.log
if {![design_is_routed]} {
  error "routed repair left unrouted nets"
}
