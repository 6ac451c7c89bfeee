# Every shape of a net's wire and special wire on a routing layer, vias as
# their metal boxes: {routing_level x0 y0 x1 y1} each.
proc wire_boxes { net } {
  set boxes {}
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    while { [$itr getNextPath $path] } {
      while { [$itr getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [expr { [$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia] }]
          lappend boxes {*}[via_boxes $via {*}[$shape getViaXY]]
        } elseif { [[$shape getTechLayer] getRoutingLevel] > 0 } {
          lappend boxes [list [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    $itr -delete
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        lappend boxes {*}[via_boxes $via {*}[$box getViaXY]]
      } elseif { [[$box getTechLayer] getRoutingLevel] > 0 } {
        lappend boxes [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc via_boxes { via x y } {
  set boxes {}
  foreach box [$via getBoxes] {
    set level [[$box getTechLayer] getRoutingLevel]
    if { $level > 0 } {
      lappend boxes [list $level [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                       [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  return $boxes
}

# The wiring shapes of every net that come within margin of the given boxes,
# each {routing_level x0 y0 x1 y1}: for each box in order, a list of
# {net routing_level x0 y0 x1 y1}. Shapes are found through bins of 10 um.
proc shapes_near { block boxes margin } {
  set bin [expr { 10 * [$block getDbUnitsPerMicron] }]
  set bins [dict create]
  set index 0
  foreach box $boxes {
    lassign $box level x0 y0 x1 y1
    for { set x [expr { ($x0 - $margin) / $bin }] } { $x <= ($x1 + $margin) / $bin } { incr x } {
      for { set y [expr { ($y0 - $margin) / $bin }] } { $y <= ($y1 + $margin) / $bin } { incr y } {
        dict lappend bins "$level $x $y" $index
      }
    }
    incr index
  }

  set near [lrepeat [llength $boxes] {}]
  foreach net [$block getNets] {
    foreach shape [wire_boxes $net] {
      lassign $shape level x0 y0 x1 y1
      set found [dict create]
      for { set x [expr { $x0 / $bin }] } { $x <= $x1 / $bin } { incr x } {
        for { set y [expr { $y0 / $bin }] } { $y <= $y1 / $bin } { incr y } {
          if { [dict exists $bins "$level $x $y"] } {
            foreach index [dict get $bins "$level $x $y"] {
              dict set found $index 1
            }
          }
        }
      }
      foreach index [dict keys $found] {
        lassign [lindex $boxes $index] box_level bx0 by0 bx1 by1
        if { $x0 < $bx1 + $margin && $bx0 - $margin < $x1 && $y0 < $by1 + $margin && $by0 - $margin < $y1 } {
          lset near $index [concat [lindex $near $index] [list [list [$net getName] {*}$shape]]]
        }
      }
    }
  }
  return $near
}
