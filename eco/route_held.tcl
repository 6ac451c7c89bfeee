source [file dirname [info script]]/../flow/common.tcl
set ::stage route_held
set_thread_count $::env(ROUTE_THREADS)

# The router moves wires of nets that it was not asked to route, clock
# trunks included, whatever their wire type or dont_touch. So the listed nets
# are routed in a scratch session read from DEF, in which every other net is
# special and its wires are special wires, and only their wiring is copied
# back into the database. On the routed database itself the router stops
# with DRT-0300 once the nets are special.

set work [file normalize $::env(ROUTE_WORK)]
file mkdir $work
set step [expr { [info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "all" }]

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

set names {}
set file [open $::env(ROUTE_NETS)]
foreach line [split [read $file] \n] {
  if { [string trim $line] != "" } {
    lappend names [string trim $line]
  }
}
close $file
if { [llength $names] == 0 } {
  fail "$::env(ROUTE_NETS) lists no net"
}
set listed [dict create]
foreach name $names {
  dict set listed $name 1
}

# A wire's elements in order: paths, points, vias and rectangles. The
# decoder gives no rectangle offsets in Tcl, so they are read from the raw
# wire data, where each is opcode 14 with four operands.
proc wire_items { wire } {
  set items {}
  set rects {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend items [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend items [list point {*}[$decoder getPoint] [$decoder getJunctionId] [[$decoder getLayer] getName]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend items [list ext {*}[$decoder getPoint_ext] [$decoder getJunctionId] [[$decoder getLayer] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend items [list techvia [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_VIA {
        lappend items [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_RECT {
        if { [llength $rects] == 0 } {
          for { set index 0 } { $index < [$wire length] } { incr index } {
            if { ([$wire getOpcode $index] & 31) == 14 } {
              lappend rects [lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }]
            }
          }
        }
        lappend items [list rect [[$decoder getLayer] getName] {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      } $odb::dbWireDecoder_RULE {
        lappend items [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
      } $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
      } default {
        lappend items [list unknown $opcode]
      }
  }
  $decoder -delete
  return $items
}

# a wire's shapes in sorted order, and its centre-line length
proc wire_form { items } {
  set shapes {}
  set length 0
  set points [dict create]
  set layer ""
  set rule ""
  set previous ""
  foreach item $items {
    switch [lindex $item 0] {
      path {
        lassign $item kind layer type
        set rule ""
        set previous ""
      }
      junction {
        set previous [dict get $points [lindex $item 1]]
        set rule ""
      }
      rule {
        set rule [lindex $item 1]
      }
      point - ext {
        if { [lindex $item 0] == "point" } {
          lassign $item kind x y id layer
          set end [list $x $y -]
        } else {
          lassign $item kind x y extension id layer
          set end [list $x $y $extension]
        }
        dict set points $id $end
        if { $previous != "" } {
          set ends [lsort [list $previous $end]]
          lappend shapes [list segment $layer $rule {*}[lindex $ends 0] {*}[lindex $ends 1]]
          set length [expr { $length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]) }]
        }
        set previous $end
      }
      techvia - via {
        lassign $item kind name id
        lappend shapes [list $kind $name {*}[lrange $previous 0 1]]
        dict set points $id $previous
      }
      rect {
        lassign $item kind rect_layer dx0 dy0 dx1 dy1
        lassign $previous x y
        lappend shapes [list rect $rect_layer [expr { $x + min($dx0, $dx1) }] [expr { $y + min($dy0, $dy1) }] \
                          [expr { $x + max($dx0, $dx1) }] [expr { $y + max($dy0, $dy1) }]]
      }
      default {
        lappend shapes $item
      }
    }
  }
  return [list [lsort $shapes] $length]
}

# every net's wiring, special wiring, cell placement, fill and pin, by name
proc layout_form { block } {
  set form [dict create]
  foreach net [$block getNets] {
    set shapes {}
    if { [$net getWire] != "NULL" } {
      set shapes [lindex [wire_form [wire_items [$net getWire]]] 0]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [expr { [$box getTechVia] != "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName] }]
          lappend shapes [list special [$swire getWireType] via $via {*}[$box getViaXY]]
        } else {
          lappend shapes [list special [$swire getWireType] [[$box getTechLayer] getName] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
        }
      }
    }
    set rule [expr { [$net getNonDefaultRule] == "NULL" ? "" : [[$net getNonDefaultRule] getName] }]
    dict set form [list net [$net getName]] [list $rule [$net isSpecial] [lsort $shapes]]
  }
  foreach inst [$block getInsts] {
    set kind [expr { [string match sg13g2_fill_* [[$inst getMaster] getName]] ? "fill" : "cell" }]
    dict set form [list $kind [$inst getName]] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set index 0
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    dict set form [list "fill shape" [incr index]] [list [[$fill getTechLayer] getName] \
      [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set form [list pin [$bterm getName]] [lsort $boxes]
  }
  return $form
}

# pins, wire shapes and vias must touch in one group, layer by layer
proc open_reason { net } {
  set groups {}
  foreach iterm [$net getITerms] {
    set group {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend group [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend groups $group
  }
  foreach bterm [$net getBTerms] {
    set group {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend group [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend groups $group
  }
  set pins [llength $groups]
  if { $pins < 2 } {
    return ""
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return "no wire"
  }
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  foreach shape [lindex [wire_form [wire_items $wire]] 0] {
    switch [lindex $shape 0] {
      rect {
        lappend groups [list [lrange $shape 1 end]]
      }
      techvia - via {
        lassign $shape kind name x y
        set via [expr { $kind == "techvia" ? [$tech findVia $name] : [$block findVia $name] }]
        set group {}
        foreach box [$via getBoxes] {
          lappend group [list [[$box getTechLayer] getName] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                           [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
        }
        lappend groups $group
      }
    }
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while { [$itr getNextPath $path] } {
    while { [$itr getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { ![$shape isVia] } {
        lappend groups [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  $itr -delete

  # union-find over the groups
  set count [llength $groups]
  set parent {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend parent $index
  }
  set by_layer [dict create]
  for { set index 0 } { $index < $count } { incr index } {
    foreach box [lindex $groups $index] {
      dict lappend by_layer [lindex $box 0] [list $index {*}[lrange $box 1 end]]
    }
  }
  dict for {layer boxes} $by_layer {
    set total [llength $boxes]
    for { set first 0 } { $first < $total } { incr first } {
      lassign [lindex $boxes $first] a ax0 ay0 ax1 ay1
      for { set second [expr { $first + 1 }] } { $second < $total } { incr second } {
        lassign [lindex $boxes $second] b bx0 by0 bx1 by1
        if { $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 } {
          while { [lindex $parent $a] != $a } { set a [lindex $parent $a] }
          while { [lindex $parent $b] != $b } { set b [lindex $parent $b] }
          lset parent $a $b
        }
      }
    }
  }
  set roots {}
  for { set index 0 } { $index < $pins } { incr index } {
    set root $index
    while { [lindex $parent $root] != $root } { set root [lindex $parent $root] }
    lappend roots $root
  }
  set roots [lsort -unique $roots]
  if { [llength $roots] > 1 } {
    return "pins in [llength $roots] separate groups"
  }
  return ""
}

# result against input; returns failures, nets routed, wire added in um and
# nets changed outside the list
proc compare { input output } {
  global listed
  set failures 0
  set before [layout_form $input]
  set after [layout_form $output]
  set changed 0
  set moved 0
  foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    lassign $key kind name
    if { $kind == "net" && [dict exists $listed $name] } {
      continue
    }
    if { ![dict exists $before $key] || ![dict exists $after $key] || [dict get $before $key] != [dict get $after $key] } {
      if { $kind == "net" } {
        incr changed
      } else {
        incr moved
      }
      if { $changed + $moved <= 20 } {
        puts "FAIL $kind $name differs from the input"
      }
      incr failures
    }
  }
  if { $moved > 0 } {
    puts "FAIL $moved cells, fill cells or pins moved"
  }

  set routed 0
  set added 0
  foreach name [dict keys $listed] {
    set net_before [$input findNet $name]
    set net [$output findNet $name]
    if { $net == "NULL" || $net_before == "NULL" } {
      puts "FAIL listed net $name is not in the design"
      incr failures
      continue
    }
    set reason [open_reason $net]
    if { $reason != "" } {
      puts "FAIL listed net $name is open: $reason"
      incr failures
      continue
    }
    if { [$net getWire] != "NULL" } {
      incr routed
      set added [expr { $added + [lindex [wire_form [wire_items [$net getWire]]] 1] }]
    }
    if { [$net_before getWire] != "NULL" } {
      set added [expr { $added - [lindex [wire_form [wire_items [$net_before getWire]]] 1] }]
    }
  }
  set dbu [$output getDbUnitsPerMicron]
  return [list $failures $routed [format %.1f [expr { double($added) / $dbu }]] $changed]
}

# scratch session: hold every net outside the list, route the listed nets
if { $step == "scratch" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $work/held.def
  set block [ord::get_db_block]

  # The router reads a special wire as a path along its longer side, which
  # it extends by half the width at both ends when the shape type is NONE.
  # The shapes are therefore COREWIRE, which it takes as drawn. A rectangle
  # odd in both sides, which the router refuses, becomes two overlapping ones.
  proc hold_rect { swire layer x0 y0 x1 y1 } {
    if { ($x1 - $x0) % 2 && ($y1 - $y0) % 2 } {
      odb::dbSBox_create $swire $layer $x0 $y0 [expr { $x1 - 1 }] $y1 COREWIRE
      odb::dbSBox_create $swire $layer [expr { $x0 + 1 }] $y0 $x1 $y1 COREWIRE
    } else {
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE
    }
  }

  set held 0
  set tech [[ord::get_db] getTech]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [dict exists $listed [$net getName]] || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape [lindex [wire_form [wire_items $wire]] 0] {
        if { [lindex $shape 0] == "rect" } {
          hold_rect $swire [$tech findLayer [lindex $shape 1]] {*}[lrange $shape 2 5]
        }
      }
      set itr [odb::dbWirePathItr]
      $itr begin $wire
      while { [$itr getNextPath $path] } {
        while { [$itr getNextShape $path_shape] } {
          set shape [$path_shape cget -shape]
          if { [$shape isVia] } {
            set via [expr { [$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia] }]
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] COREWIRE
          } else {
            hold_rect $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
      }
      $itr -delete
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "route_held: $held nets held as special nets"

  # Nets raised for the antenna rule are marked as clock nets here, the only
  # kind that the global router gives a layer range of its own. Only wires
  # go back into the database, so the mark stays in this session.
  set bottom ""
  if { [info exists ::env(ROUTE_RAISE)] && [file exists $::env(ROUTE_RAISE)] } {
    set file [open $::env(ROUTE_RAISE)]
    foreach line [split [read $file] \n] {
      if { [llength $line] != 2 || ![dict exists $listed [lindex $line 0]] } {
        continue
      }
      lassign $line name layer
      [$block findNet $name] setSigType CLOCK
      set level [[$tech findLayer $layer] getRoutingLevel]
      if { $bottom == "" || $level > [[$tech findLayer $bottom] getRoutingLevel] } {
        set bottom $layer
      }
      puts "route_held: $name routed from $layer up"
    }
    close $file
  }
  if { $bottom != "" } {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $bottom-$::env(MAX_ROUTING_LAYER)
  } else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $work/congestion.rpt -verbose

  # antennas of the new wires are mended by layer jumps, since no cell may
  # be added
  repair_antennas -jumper_only
  detailed_route -output_drc $work/route_drc.rpt -verbose 1
  check_antennas -report_file $work/antenna.rpt

  set file [open $work/routed.txt w]
  foreach name [dict keys $listed] {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getWire] == "NULL" } {
      continue
    }
    puts $file [list net $name]
    foreach item [wire_items [$net getWire]] {
      puts $file $item
    }
  }
  close $file
  exit 0
}

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]

# comparison alone, of a result against its input
if { $step == "check" } {
  set output_db [odb::dbDatabase_create]
  odb::read_db $output_db $::env(ROUTE_OUT)
  lassign [compare $block [[$output_db getChip] getBlock]] failures routed added changed
  puts "route_held: $routed nets routed, $added um of wire added, $changed nets changed outside the list"
  if { $failures > 0 } {
    puts "FAIL $failures differences from the input"
    exit 1
  }
  exit 0
}

foreach name [dict keys $listed] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    fail "listed net $name is not in the design"
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    fail "listed net $name is a supply or special net"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $work/held.def
file delete -force $work/route_drc.rpt $work/antenna.rpt $work/routed.txt $work/violations.txt

set start [clock seconds]
set ::env(ROUTE_STEP) scratch
if { [catch { exec openroad -no_init -no_splash -exit -threads $::env(ROUTE_THREADS) [file normalize [info script]] >@ stdout 2>@ stderr } message] } {
  fail "the routing session stopped: $message"
}
puts "route_held: routing session took [expr { [clock seconds] - $start }] s"
if { ![file exists $work/routed.txt] } {
  fail "the routing session wrote no wires"
}

# the routed wires into the database, each listed net in full
set tech [[ord::get_db] getTech]
set file [open $work/routed.txt]
set encoder [odb::dbWireEncoder]
set net ""
foreach line [split [read $file] \n] {
  if { $line == "" } {
    continue
  }
  set arguments [lrange $line 1 end]
  switch [lindex $line 0] {
    net {
      if { $net != "" } {
        $encoder end
      }
      set net [$block findNet [lindex $arguments 0]]
      $encoder begin [odb::dbWire_create $net]
      set junctions [dict create]
    }
    path {
      lassign $arguments layer type
      $encoder newPath [$tech findLayer $layer] $type
    }
    junction {
      lassign $arguments id type
      $encoder newPath [dict get $junctions $id] $type
    }
    point {
      lassign $arguments x y id layer
      dict set junctions $id [$encoder addPoint $x $y]
    }
    ext {
      lassign $arguments x y extension id layer
      dict set junctions $id [$encoder addPoint $x $y $extension]
    }
    techvia {
      lassign $arguments name id
      dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
    }
    via {
      lassign $arguments name id
      set via [$block findVia $name]
      if { $via == "NULL" } {
        fail "routed wire of [$net getName] uses via $name, which the design lacks"
      }
      dict set junctions $id [$encoder addVia $via]
    }
    rect {
      $encoder addRect {*}[lrange $arguments 1 4]
    }
    default {
      fail "routed wire of [$net getName] holds [lindex $line 0], which is not copied"
    }
  }
}
if { $net != "" } {
  $encoder end
}
close $file
write_db $::env(ROUTE_OUT)

set violations 0
if { [file exists $work/route_drc.rpt] } {
  set file [open $work/route_drc.rpt]
  foreach line [split [read $file] \n] {
    if { [string match "violation type:*" $line] } {
      incr violations
    }
  }
  close $file
}
if { ![file exists $work/antenna.rpt] } {
  fail "the routing session wrote no antenna report"
}
set file [open $work/violations.txt w]
puts $file $violations
close $file
set antennas 0
set file [open $work/antenna.rpt]
foreach line [split [read $file] \n] {
  if { [string match "Net: *" $line] } {
    incr antennas
  }
}
close $file

# the written database against the input as read
set input_db [odb::dbDatabase_create]
odb::read_db $input_db $::env(ROUTE_DB)
set output_db [odb::dbDatabase_create]
odb::read_db $output_db $::env(ROUTE_OUT)
lassign [compare [[$input_db getChip] getBlock] [[$output_db getChip] getBlock]] failures routed added changed
puts "route_held: $routed nets routed, $added um of wire added, $violations violations,\
  $changed nets changed outside the list, $antennas nets over the antenna ratio"
if { $violations > 0 } {
  puts "FAIL detailed routing ended with $violations violations"
  incr failures
}
if { $failures > 0 } {
  exit 1
}
