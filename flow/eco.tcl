source [file join [file dirname [info script]] .. scripts replacement_table.tcl]
source [file join [file dirname [info script]] .. scripts replacement_pins.tcl]

set kit $::env(KIT_UPDATE)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports
set start_time [clock seconds]
set flow_dir [file dirname [file normalize [info script]]]

proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::start_time) / 60.0}]]
}

# UPDATED KIT
define_corners slow fast
read_liberty -corner slow $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty -corner slow $::env(KIT_COPY)/lib/${macro}_TT_1p8V_25C_slow.lib
  read_liberty -corner fast $::env(KIT_COPY)/lib/${macro}_TT_1p8V_25C_fast.lib
}
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $kit/layer_rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# FROZEN STATE
# Cells and net connections are recorded, so that only the nets that the ECO touches lose their wires. Filler cells
# are taken out first and placed again after routing.
remove_fillers
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [inst_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# GLOBAL ROUTES
# The global router takes the frozen database's guides as they are. Guides of nets that the frozen routed repair
# changed no longer reach every pin, and the resizer stops on them (RSZ-0074), so repair works on placement
# estimates with the updated layer RC, and the global router only routes the nets that the ECO touches. Its
# incremental mode starts ahead of the replacement, so that it sees every net that changes.
set ::env(REPORTS_DIR) $reports
set_routing_layers -signal met1-met5 -clock met3-met5
source [file join $::flow_dir route_setup.tcl]
global_route -congestion_report_file $reports/congestion_eco_start.rpt
global_route -start_incremental

# BANNED CELL REPLACEMENT
# Each banned instance N becomes N_eco_1, and N_eco_2 for a two-level cell, as the replacement table gives them,
# placed where N stood. The first level gets the smallest drive and the second the drive of N, so that the loads see
# the same output strength. The second level is sized again on the extracted wires below.
proc replacement_master {cell drive} {
  foreach size [list $drive 1] {
    set master [$::db findMaster sky130_fd_sc_hd__${cell}_$size]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no master for the replacement cell $cell"
}

# Each new cell goes into the module of the cell that it replaces, so that the netlist keeps its hierarchy.
set banned_counts [dict create]
foreach inst [$block getInsts] {
  if {![regexp $banned_pattern [[$inst getMaster] getName] -> head tail]} {
    continue
  }
  set family $head$tail
  regexp {_(\d+)$} [[$inst getMaster] getName] -> drive
  set drive [expr {$drive == 0 ? 1 : $drive}]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set cells [dict get $replacement $family]
  set middle [expr {[llength $cells] > 1 ? [odb::dbNet_create $block ${name}_eco_net] : "NULL"}]
  set index 0
  foreach cell $cells pins [dict get $pin_maps $family] {
    incr index
    set cell_drive [expr {$index == [llength $cells] && [llength $cells] > 1 ? $drive : 1}]
    set new_inst [odb::dbInst_create $block [replacement_master $cell $cell_drive] ${name}_eco_$index 0 \
      [$inst getModule]]
    $new_inst setLocation {*}[$inst getLocation]
    $new_inst setOrient [$inst getOrient]
    $new_inst setPlacementStatus PLACED
    foreach {pin source} $pins {
      set net [expr {$source eq "@" ? $middle : [dict get $nets $source]}]
      if {$net ne "NULL"} {
        [$new_inst findITerm $pin] connect $net
      }
    }
  }
  odb::dbInst_destroy $inst
  dict incr banned_counts $family
}
global_connect
dict for {family count} $banned_counts {
  puts "replaced $family: $count"
}
set left 0
foreach inst [$block getInsts] {
  if {[regexp $banned_pattern [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "$left banned cells left after replacement"
}

# EXTRACTED PARASITICS
# The frozen wires are extracted with the updated rules, max at the slow corner and min at the fast one. OpenRCX
# leaves wires that the detailed router then rejects (DRT-1010), so it runs in a process of its own on the frozen
# database. The replaced cells sit where the banned ones stood and keep their nets' wires, and only the nets between
# the two levels of a replaced cell carry no parasitics.
proc extract_corners {database stem} {
  set ::env(EXTRACT_DATABASE) $database
  set ::env(EXTRACT_RUNS) [list ${stem}_slow.spef $::kit/rules/rules.openrcx.sky130A.max.calibre \
    ${stem}_fast.spef $::kit/rules/rules.openrcx.sky130A.min.calibre]
  exec [info nameofexecutable] -no_init -no_splash -exit -threads 4 \
    [file join $::flow_dir extract.tcl] >@ stdout 2>@ stderr
  read_spef -corner slow ${stem}_slow.spef
  read_spef -corner fast ${stem}_fast.spef
}
proc report_figures {label} {
  puts "figures $label ([elapsed]):"
  foreach corner {slow fast} {
    puts [format "  %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  puts [format "  setup TNS %.3f ns, hold TNS %.3f ns" [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
  puts "  slew violations [sta::max_slew_violation_count], capacitance violations\
    [sta::max_capacitance_violation_count]"
}
set_propagated_clock [all_clocks]
extract_corners $::env(ECO_START) $results/eco_start
report_figures "after replacement, updated kit, extracted"
source [file join $flow_dir slew_nets.tcl]
report_checks -path_delay min -corner fast -group_path_count 3 -format end > $reports/hold_start.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -format end > $reports/setup_start.rpt

# SLEW AND CAPACITANCE
# The resizer stalls on nets that carry extracted parasitics, as in the routed repair, so slew and capacitance are
# repaired on placement estimates with the updated layer RC. The delay cells are banned by the kit update, and the
# clock delay buffers are kept out as in the route stage.
set_dont_use [split [string trim [read [open $kit/dont_use.txt]]] "\n"]
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s*}
estimate_parasitics -placement
report_figures "placement estimate"
repair_design -slew_margin 10 -cap_margin 10
set ::long_wire_only_extra 1
source [file join $flow_dir long_wires.tcl]
report_figures "after slew repair, placement estimate"

# EXTRACTED WIRES AGAIN
# The extracted wires are read again, and every net that repair changes from here on is estimated from placement.
# Nets that slew repair split keep the parasitics of the whole frozen net on their driver, which is pessimistic.
# Placement estimates saw setup at +0.249 ns where the extracted wires gave +0.074 ns, and the ECO's first run missed
# setup by 43 ps after routing, so setup and hold are repaired on this state.
foreach corner {slow fast} {
  read_spef -corner $corner $results/eco_start_${corner}.spef
}
est::set_parasitics_src placement
report_figures "slew repaired, extracted"

# SECOND LEVEL SIZING
# The second cell of a two-level replacement takes the drive of the banned cell, and its inputs can load the gate in
# front more than the banned cell did. Where its setup slack is under 0.5 ns, each drive of the cell is tried and the
# one with the best slack at its output is kept.
proc output_slack {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      return [expr {[string is double -strict $slack] ? $slack : 1e9}]
    }
  }
  error "no output on [$inst getName]"
}
set resized_second 0
foreach inst [$block getInsts] {
  if {![string match *_eco_2 [$inst getName]] || [output_slack $inst] > 0.5} {
    continue
  }
  set first_master [$inst getMaster]
  set best_master $first_master
  set best_slack [output_slack $inst]
  regsub {_\d+$} [$first_master getName] {} stem
  foreach size {1 2 4} {
    set master [$db findMaster ${stem}_$size]
    if {$master eq "NULL" || $master eq $first_master} {
      continue
    }
    $inst swapMaster $master
    set slack [output_slack $inst]
    if {$slack > $best_slack + 0.001} {
      set best_master $master
      set best_slack $slack
    }
  }
  $inst swapMaster $best_master
  if {$best_master ne $first_master} {
    puts [format "second level %s: %s to %s, slack %.3f ns" [$inst getName] [$first_master getName] \
      [$best_master getName] $best_slack]
    incr resized_second
  }
}
puts "second level cells resized: $resized_second"
report_figures "after second level sizing, extracted"

# SETUP AND HOLD
# Setup is repaired 0.2 ns past its limit, because routing the touched nets again cost the worst path 0.117 ns in
# the ECO's first run. Buffers are not removed. Removing one makes the global router join the routes of its two nets
# at the buffer's pins, which the frozen routes need not reach, and on route-9's database the first such move stopped
# the resizer (GRT-0703) and left a pin undriven. Only buffers serve for hold.
repair_timing -setup -setup_margin 0.2 -sequence sizedown,sizeup,swap,buffer
report_figures "after setup repair, extracted and estimated"
repair_timing -hold -hold_margin 0.05
report_figures "after hold repair, extracted and estimated"

# DRIVERS ON THE EXTRACTED WIRES
# Setup repair sizes loads up, and in eco-7 the gates in front of them came out over the slew limit after routing
# (151 pins at ss, worst 1.12 ns in front of an xor2 sized up from 2 to 4). The drivers of signal nets that the
# extracted wires put over 0.45 ns are sized here, before routing, as in the last fixes below.
source [file join $flow_dir clock_nets.tcl]
source [file join $flow_dir extracted_fixes.tcl]
set eco_clock_nets [clock_net_names $block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set eco_clock_nets [$net getName] 1
  }
}
lassign [extracted_fixes::size_drivers $eco_clock_nets 3] eco_resized eco_left
puts "drivers resized on the extracted wires: $eco_resized, [dict size $eco_left] nets left: [dict keys $eco_left]"

# CLOCK LEAVES
# A clock net over 0.22 ns at a sink at the slow corner (about 150 ps at the typical one) gets the largest clock
# buffer. One whose driver already is one is written to the log and left, as are signal nets whose driver is at its
# largest size: the double-width rule tried for both in route-12 broke metal spacing on the nets that carried it. In
# eco-7 one clock pin read 150.93 ps at tt, on a leaf of one register driven by a clkbuf_16 across 530 um.
dict for {name slew} [extracted_fixes::clock_sink_slews] {
  if {$slew <= $extracted_fixes::clock_target} continue
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  set inst [$driver getInst]
  lassign [extracted_fixes::family_sizes $inst] family size candidates
  if {[llength $candidates] > 1 && [string match *clkbuf* $family]} {
    $inst swapMaster [$db findMaster ${family}_[lindex $candidates end]]
    puts [format "clock net %s at %.3f ns: %s to %s" $name $slew [$inst getName] [[$inst getMaster] getName]]
  } else {
    puts [format "clock net %s at %.3f ns: driver %s at its largest size, left" $name $slew \
      [[$inst getMaster] getName]]
  }
}
report_figures "after driver sizing, extracted and estimated"

# LEGALIZATION
# Cells that the ECO left alone are locked, so that only new and resized cells move.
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
  error "legalization with the unchanged cells locked failed: $message"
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
puts "eco: $changed_cells cells new, resized or moved, $rewired nets to route again ([elapsed])"

# FROZEN WIRES ON CELL EDGES
# Kept wires that touch a pin on a global routing cell edge away from its access points can stop the detailed router
# (flow/frozen_contacts.tcl); their nets are routed again within the guides of the first global route.
source [file join $flow_dir frozen_contacts.tcl]
set edge_nets [frozen_contacts::unsafe_nets $block]
foreach entry $edge_nets {
  odb::dbWire_destroy [[lindex $entry 0] getWire]
}
puts "frozen wires touching a pin on a cell edge, routed again: [llength $edge_nets] ([elapsed])"
foreach entry [lrange $edge_nets 0 9] {
  lassign $entry net pin x y
  puts "  [$net getName] at $pin, ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
# The legalized and globally routed database, guides included, from which a routing trial can start.
write_db $results/eco_global_route.odb

# DETAILED ROUTING
set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1 -or_seed 7]
detailed_route {*}$route_args
puts "detailed routing done ([elapsed])"

# ANTENNAS
# Rounds of diode repair run while they lower the count, three at most. A violation left after the second routing
# is counted and written to the report, and sign-off judges it.
source [file join $flow_dir antenna_reroute.tcl]
set antenna_left [antenna_net_names $reports/eco_antennas_0.log]
set antenna_rounds 0
while {[llength $antenna_left] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  puts "antenna round $antenna_rounds: [llength $antenna_left] nets ([elapsed])"
  repair_antennas
  detailed_route {*}$route_args
  set antenna_before [llength $antenna_left]
  set antenna_left [antenna_net_names $reports/eco_antennas_$antenna_rounds.log]
  if {[llength $antenna_left] >= $antenna_before} {
    break
  }
}
if {[llength $antenna_left] > 0} {
  set antenna_left [antenna_route_again $antenna_left [lreplace $route_args end end 11] $route_args \
    $reports/eco_antennas_rerouted.log]
}
check_antennas -report_file $reports/eco_antennas.log
puts "antenna nets left: [llength $antenna_left] [join $antenna_left {, }]"
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

# NO PASS AFTER ROUTING
# The routed repair's last fixes (flow/extracted_fixes.tcl) do not run on the routed ECO: a pass routes the design
# again, and the ECO's routing took 47 minutes in eco-7. Slew and hold are judged before routing instead, on the
# extracted wires above.

# FILLERS AND DATABASE
# The database is written as the route stage's result of the ECO's own flow variant, from which the flow's finish
# steps write the final database, the DEF and the GDS.
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose
write_db $results/5_route.odb
file copy -force $::env(ECO_SDC) $results/5_route.sdc
puts "eco database written ([elapsed])"

# FINAL TIMING
extract_corners $results/5_route.odb $results/eco_routed
report_figures "after the ECO, updated kit, extracted"
report_checks -path_delay min -corner fast -group_path_count 3 -format end > $reports/hold_eco.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -format end > $reports/setup_eco.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_eco.rpt
puts "eco done ([elapsed])"
