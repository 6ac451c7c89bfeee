source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/../scripts/wire_boxes.tcl
set ::stage spares_clear
set ::clock_tree_built 1
load_stage $::env(SPARES_ISLANDS)

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set reports $::env(BUILD_DIR)/reports
set root [file dirname [file dirname [file normalize [info script]]]]
set diode_master [$db findMaster sg13g2_antennanp]
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
routing_setup
remove_fillers
set summary [open $reports/9_spares.txt a]

# the project's own checks on a database written by the stage
proc run_check { script database log } {
  set status [catch { exec env CHECK_DESIGN=$database openroad -no_init -no_splash -exit \
                        $::root/scripts/$script > $log 2>@ stderr }]
  set channel [open $log]
  set text [read $channel]
  close $channel
  return [list $status $text]
}

proc covered_pins { database log } {
  lassign [run_check spare_pins.tcl $database $log] status text
  if { ![regexp -line {^(pass|FAIL) spare_pins: (.*)$} $text match verdict detail] } {
    error "$::stage: the spare pin check gave no verdict on $database, see $log"
  }
  puts $::summary "spare pins of [file tail $database]: $detail"
  puts "$::stage: spare pins of [file tail $database]: $detail"
  set offenders {}
  foreach {match pin net} [regexp -all -line -inline {^covered (\S+) by (\S+) on \S+$} $text] {
    lappend offenders $pin $net
  }
  if { $status != ($verdict == "FAIL") || ($verdict == "pass") != ([llength $offenders] == 0) } {
    error "$::stage: the spare pin check says $verdict with [expr { [llength $offenders] / 2 }] offenders, see $log"
  }
  return $offenders
}

proc pin_count { offenders } {
  return [llength [lsort -unique [lmap {pin net} $offenders { set pin }]]]
}

set offenders_before [covered_pins $::env(BUILD_DIR)/9_repair.odb $reports/9_spares_pins_before.log]
set offenders_islands [covered_pins $::env(SPARES_ISLANDS) $reports/9_spares_pins_islands.log]

# a box less another, as up to four boxes
proc subtract { box cut } {
  lassign $box x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if { $cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0 } {
    return [list $box]
  }
  set pieces {}
  if { $cy0 > $y0 } {
    lappend pieces [list $x0 $y0 $x1 $cy0]
  }
  if { $cy1 < $y1 } {
    lappend pieces [list $x0 $cy1 $x1 $y1]
  }
  set middle0 [expr { max($y0, $cy0) }]
  set middle1 [expr { min($y1, $cy1) }]
  if { $cx0 > $x0 } {
    lappend pieces [list $x0 $middle0 $cx0 $middle1]
  }
  if { $cx1 < $x1 } {
    lappend pieces [list $cx1 $middle0 $x1 $middle1]
  }
  return $pieces
}

# A net over a spare's input pin loses its wire and is routed again round
# obstructions over every such pin on the routing layer above it.
set obstructions {}
if { [llength $offenders_islands] > 0 } {
  set nets [lsort -unique [lmap {pin net} $offenders_islands { set net }]]

  # each pin shape on the routing layer above it, with its own net
  set boxes {}
  set owners {}
  set margin 0
  foreach inst [$block getInsts] {
    if { ![string match spare_* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT" } {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        set layer [$tech findRoutingLayer [expr { [$pin_layer getRoutingLevel] + 1 }]]
        if { [$pin_layer getRoutingLevel] == 0 || $layer == "NULL" } {
          continue
        }
        lappend boxes [list [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        lappend owners [expr { [$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName] }]
        set margin [expr { max($margin, [$layer getSpacing]) }]
      }
    }
  }

  # An obstruction keeps one spacing from every shape that stays, the pin's
  # own net included, so that no wire left in place breaks a rule against
  # it and the own net keeps its landing. Offenders' shapes go.
  foreach box $boxes own $owners shapes [shapes_near $block $boxes $margin] {
    set layer [$tech findRoutingLayer [lindex $box 0]]
    set spacing [$layer getSpacing]
    set pieces [list [lrange $box 1 4]]
    foreach shape $shapes {
      lassign $shape net level x0 y0 x1 y1
      if { $net != $own && $net in $nets } {
        continue
      }
      set window [list [expr { $x0 - $spacing }] [expr { $y0 - $spacing }] [expr { $x1 + $spacing }] [expr { $y1 + $spacing }]]
      set pieces [concat {*}[lmap piece $pieces { subtract $piece $window }]]
    }
    foreach piece $pieces {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$piece]
    }
  }

  # Offenders lose their wires only now, because a net over one spare pin
  # can be the tie of another, whose window comes from that wire.
  foreach name $nets {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net isSpecial] || [$net getWire] == "NULL" } {
      error "$::stage: $name over a spare pin is not a routed signal or clock net"
    }
    odb::dbWire_destroy [$net getWire]
  }
  set line "pin round: [llength $nets] nets over spare pins routed again round [llength $obstructions] obstructions"
  puts $summary $line
  puts "$::stage: $line"
  detailed_route -output_drc $reports/9_spares_drc.rpt -drc_report_iter_step 10 -verbose 1
  antenna_rounds $diode_master $reports/9_spares_drc.rpt $reports/9_spares_antenna.rpt
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

filler_placement $fill_masters
global_connect
check_placement -verbose
set routed_db $::env(BUILD_DIR)/9_spares_routed.odb
write_db $routed_db

# the result: pins, islands, timing and routing, each a reason to stop
set failures {}
set offenders_after [covered_pins $routed_db $reports/9_spares_pins_after.log]
if { [llength $offenders_after] > 0 } {
  lappend failures "[pin_count $offenders_after] spare pins under another net's wire"
}
lassign [run_check spares.tcl $routed_db $reports/9_spares_report.log] status text
regexp -line {^(pass|FAIL|OPEN) distance: (.*)$} $text match verdict reach_after
puts $summary "reach after: [expr { [info exists reach_after] ? $reach_after : "not reported" }]"
if { $status != 0 || ![regexp -line {^spares: [0-9]+ passed, 0 failed, 0 open$} $text] } {
  lappend failures "the spare report fails, see $reports/9_spares_report.log"
}

extract_apart $routed_db $::env(BUILD_DIR)/9_spares
lassign [timing_summary $summary "with the second pass of islands, extracted"] setup hold
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
puts $summary "electrical violations $electrical"
if { $setup < 0 || $hold < 0 } {
  lappend failures "worst setup slack $setup ns, hold $hold ns"
}
if { $electrical > 0 } {
  lappend failures "$electrical slew or capacitance violations"
}
# Clock pins on the new leaves and on the tree nets that feed them, against
# the repair stage's bar of 0.14 ns at the slow corner; a leaf wire too long
# for its buffer shows here.
set clock_pins 0
set worst_clock 0.0
foreach inst [$block getInsts] {
  if { ![string match clock_leaf_* [$inst getName]] } {
    continue
  }
  foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] != "CLK" } {
        continue
      }
      set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == CLK"]
      set worst_clock [expr { max($worst_clock, [get_property $pin slew_max]) }]
      incr clock_pins
    }
  }
}
puts $summary [format "clock pins on new leaves and their tree nets: %d, worst slew %.3f ns" $clock_pins $worst_clock]
if { $worst_clock > 0.14 } {
  lappend failures [format "a clock pin slew of %.3f ns on a new leaf or its tree net, over 0.14" $worst_clock]
}

set markers 0
if { [file exists $reports/9_spares_drc.rpt] } {
  set channel [open $reports/9_spares_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $reports/9_spares_antenna.rpt]
puts $summary "router DRC markers $markers"
puts $summary "antenna violations $antennas"
if { $markers > 0 || $antennas > 0 } {
  lappend failures "$markers router violations and $antennas antenna violations"
}
set line [format "spare pins under another net's wire: %d on 9_repair.odb, %d once the islands were routed, %d after" \
  [pin_count $offenders_before] [pin_count $offenders_islands] [pin_count $offenders_after]]
puts $summary $line
puts "$::stage: $line"
puts "$::stage: setup $setup ns, hold $hold ns, $electrical electrical"
close $summary

if { [llength $failures] > 0 } {
  error "$::stage: [join $failures {; }]"
}
file rename -force $routed_db $::env(BUILD_DIR)/9_spares.odb
