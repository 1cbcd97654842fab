# FROZEN CONTACTS
# The detailed router takes a pin into a routing window when a wire end or a via of the pin's net touches the pin
# inside the window, and stops (DRT-1231) when none of the pin's access points lies in that window. Windows are
# made of whole global routing cells. A wire that the ECO keeps can touch a pin away from every access point and on
# a cell edge: on the frozen database of route-16 the reset net of a transmit FIFO register reached the register's
# RESET_B through an li1 to met1 via at x = 931.5 um, on a cell edge, 90 nm right of the pin's last access point,
# and a window of the ECO's second routing pass that began on that edge held the via and none of the access points.
#
# unsafe_nets lists the nets whose wire touches a pin of one of the net's instances on a cell edge, at a wire point
# on the pin's layer or at a via with either layer on it, where the touch is not one of the pin's preferred access
# points. Such a net loses its frozen wire and is routed again. A touch inside a cell is kept: a window that holds it
# holds the whole cell, and of the touches inside a cell that hold no preferred access point of their pin (8,524 nets
# on route-16's database) the test cannot tell which lie at one of the router's other access points, since the
# database's list of them is not open to Tcl.
namespace eval frozen_contacts {}

# The index of the cell of one axis whose closed span holds value, and whether value lies on a line between two
# cells. lines holds the grid lines with the outline's far edge.
proc frozen_contacts::cell_index {lines value} {
  set index [lsearch -sorted -integer -bisect $lines $value]
  set last [expr {[llength $lines] - 1}]
  set on_line [expr {$index > 0 && $index < $last && [lindex $lines $index] == $value}]
  return [list [expr {min(max($index, 0), $last - 1)}] $on_line]
}

proc frozen_contacts::within {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# The pin shapes of an instance terminal in the block's coordinates, as a dict of layer to boxes.
proc frozen_contacts::iterm_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] ox oy
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes [dict create]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      switch $orient {
        R0 {}
        MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default { error "frozen contacts: orientation $orient of [$inst getName] not handled" }
      }
      dict lappend shapes [$layer getName] [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] \
        [expr {$oy + $y1}]]
    }
  }
  return $shapes
}

# The preferred access points of an instance terminal in the block's coordinates. They are stored relative to
# the instance's origin in its placed orientation.
proc frozen_contacts::iterm_access_points {iterm} {
  lassign [[$iterm getInst] getLocation] ox oy
  set points {}
  foreach ap [$iterm getPrefAccessPoints] {
    if {$ap eq "NULL"} continue
    lassign [$ap getPoint] x y
    lappend points [list [expr {$ox + $x}] [expr {$oy + $y}]]
  }
  return $points
}

# The touches of one wire: a list of {x y layer} for every point and both layers of every via.
proc frozen_contacts::wire_points {wire} {
  variable decoder
  if {![info exists decoder]} {
    set decoder [odb::dbWireDecoder]
  }
  $decoder begin $wire
  set points {}
  set x ""; set y ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend points [list $x $y [[$decoder getLayer] getName]]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend points [list $x $y [$layer getName]]
      }
    }
  }
  return $points
}

proc frozen_contacts::touch_is_safe {x y access_points xlines ylines} {
  foreach point $access_points {
    if {[lindex $point 0] == $x && [lindex $point 1] == $y} {
      return 1
    }
  }
  return [expr {![lindex [cell_index $xlines $x] 1] && ![lindex [cell_index $ylines $y] 1]}]
}

# Returns a list of {net pin x y}, the net's object and its first unsafe touch, for each listed net.
proc frozen_contacts::unsafe_nets {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "frozen contacts: the block has no global routing cell grid"
  }
  set xlines [lsort -integer -unique [concat [$grid getGridX] [[$block getDieArea] xMax]]]
  set ylines [lsort -integer -unique [concat [$grid getGridY] [[$block getDieArea] yMax]]]
  set unsafe {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [llength [$net getITerms]] == 0} continue
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [list $iterm [iterm_shapes $iterm] [iterm_access_points $iterm]]
    }
    set found ""
    foreach point [wire_points $wire] {
      lassign $point x y layer
      foreach term $terms {
        lassign $term iterm shapes access_points
        if {![dict exists $shapes $layer]} continue
        set touches 0
        foreach box [dict get $shapes $layer] {
          if {[within $box $x $y]} {
            set touches 1
            break
          }
        }
        if {$touches && ![touch_is_safe $x $y $access_points $xlines $ylines]} {
          set found [list $net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found ne ""} {
      lappend unsafe $found
    }
  }
  return $unsafe
}
