set failures 0

proc verdict {rule ok detail} {
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr ::failures
  }
}

# DATABASE
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source [file join [file dirname [info script]] layer_rc.tcl]

# CONSTRAINTS
# Any warning or error while reading counts, so that a constraint whose object list matches nothing
# stops the flow.
utl::teeStringBegin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set log [utl::teeStringEnd]
set messages [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]|^(Warning|Error): } $log]
verdict "sdc [file tail $::env(SDC_FILE)]" [expr {!$read_error && $messages == 0}] \
  [expr {$read_error ? $message : "$messages warnings or errors while reading"}]

# ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set log [utl::teeStringEnd]
foreach {kind pattern} {
  "unconstrained endpoints" {There (?:is|are) ([0-9]+) unconstrained endpoints?}
  "unclocked registers" {There (?:is|are) ([0-9]+) unclocked register}
  "combinational loops" {There (?:is|are) ([0-9]+) combinational loops?}
} {
  set count 0
  regexp $pattern $log -> count
  verdict $kind [expr {$count == 0}] "$count found"
}

# MACROS
set manufacturing_grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict "macro count" [expr {[llength $macros] == 9}] "[llength $macros] macros"

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict "macro inside core" $inside $name

  set on_grid 1
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $manufacturing_grid != 0} {
      set on_grid 0
    }
  }
  verdict "macro on grid" $on_grid "$name at [$box xMin] [$box yMin]"

  set orientation [$inst getOrient]
  verdict "macro orientation" [expr {$orientation in {R0 R180 MX MY}}] "$name $orientation"
  verdict "macro fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name [$inst getPlacementStatus]"
}

set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "overlap: [$first getName] [$second getName]"
      incr overlaps
    }
  }
}
verdict "macro overlap" [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
verdict "supply pins connected" [expr {$unconnected == 0}] "$unconnected unconnected"

# Cells are not legal before detailed placement, so the grid is checked on its own and each macro
# by the vias that land on it.
foreach net_name {VDD VSS} {
  utl::teeStringBegin
  set grid_error [catch {check_power_grid -net $net_name -floorplanning} message]
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) PSM-[0-9]+\]} $log]
  verdict "power grid $net_name" [expr {!$grid_error && $warnings == 0}] \
    [expr {$grid_error ? $message : "$warnings warnings"}]

  foreach inst $macros {
    set box [$inst getBBox]
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    verdict "macro supply $net_name" [expr {$vias > 0}] "[$inst getName] $vias vias"
  }
}

if {$failures > 0} {
  puts "ci checks: $failures failed"
  exit 1
}
puts "ci checks: all passed"
