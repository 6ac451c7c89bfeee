source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/extract.tcl
set ::stage eco
set ::clock_tree_built 1

# On the frozen routed database, the banned flops become their drive-2 twins
# in place and the delay cells become buffers. What then misses is repaired
# with allowed cells, and only the nets that changed are routed again.

set start [file normalize $::env(ECO_START)]
load_stage $start
source $eco_set_rc
set_dont_use $eco_banned

set block [ord::get_db_block]
set db [ord::get_db]
set build $::env(BUILD_DIR)
set reports $build/reports
set final $build/final
file mkdir $reports $final
set diode_master [$db findMaster sg13g2_antennanp]
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
routing_setup

proc electrical_count { } {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
}

proc net_pins { net } {
  set pins [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pin_shapes { master pin } {
  set shapes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# frozen design on the revised kit
set summary [open $reports/eco.txt w]
puts $summary "start $start\nkit $eco_kit"
extract_apart $start $build/eco_frozen
timing_summary $summary "frozen design, revised kit, extracted"
puts $summary "electrical violations [electrical_count]"

remove_fillers

# every cell as it stands, fill aside
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[cell_state $inst] [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# rows and the cells in them, by height
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict set occupied [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
  }
}

proc fits { name y x0 x1 } {
  set inside 0
  foreach span [dict get $::row_spans $y] {
    if { $x0 >= [lindex $span 0] && $x1 <= [lindex $span 1] } {
      set inside 1
    }
  }
  if { !$inside } {
    return 0
  }
  # A region's member stays inside its region, and no other cell enters an
  # exclusive region (run r16: a bus-stage flop at its region's east edge grew
  # past it in place, and check_placement failed on the region).
  set group [[$::block findInst $name] getGroup]
  if { $group != "NULL" && [$group getRegion] != "NULL" } {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if { $x0 < [$box xMin] || $x1 > [$box xMax] || $y < [$box yMin] || $y >= [$box yMax] } {
      return 0
    }
  } else {
    foreach region [$::block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if { [$region getRegionType] == "EXCLUSIVE" && $x0 < [$box xMax] && $x1 > [$box xMin] \
             && $y >= [$box yMin] && $y < [$box yMax] } {
        return 0
      }
    }
  }
  dict for {other span} [dict get $::occupied $y] {
    if { $other != $name && $x0 < [lindex $span 1] && $x1 > [lindex $span 0] } {
      return 0
    }
  }
  return 1
}

# Via1 cuts of a pin's wire that land on the pin, as boxes
proc pin_cuts { iterm } {
  set cuts {}
  set box [$iterm getBBox]
  set decoder [odb::dbWireDecoder]
  $decoder begin [[$iterm getNet] getWire]
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode != $odb::dbWireDecoder_TECH_VIA || [[[$decoder getTechVia] getBottomLayer] getName] != "Metal1" } {
      continue
    }
    lassign [$decoder getPoint] x y
    if { $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax] } {
      continue
    }
    foreach via_box [[$decoder getTechVia] getBoxes] {
      if { [[$via_box getTechLayer] getType] == "CUT" } {
        lappend cuts [list [expr { $x + [$via_box xMin] }] [expr { $y + [$via_box yMin] }] \
          [expr { $x + [$via_box xMax] }] [expr { $y + [$via_box yMax] }]]
      }
    }
  }
  return $cuts
}

# whether every cut lies inside one Metal1 shape of the pin
proc covered { cuts iterm } {
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    set inside 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { [$layer getName] == "Metal1" && $x0 >= [$rect xMin] && $y0 >= [$rect yMin] \
             && $x1 <= [$rect xMax] && $y1 <= [$rect yMax] } {
        set inside 1
      }
    }
    if { !$inside } {
      return 0
    }
  }
  return [expr { [llength $cuts] > 0 }]
}

# Each banned flop becomes its drive-2 twin, one site wider, and each delay
# cell a buffer. The twin grows on the side that keeps its other pins where
# the wires end: to the right as placed, to the left for a cell mirrored in
# x, whose origin then moves one site left. Every cell first tries that side,
# so that no neighbour's move takes the site it needs; a cell that fits only
# on the other side moves a site, and one that fits on neither is left to
# the legaliser.
proc twin { master } {
  if { [string match sg13g2_dlygate* [$master getName]] } {
    set twin [[ord::get_db] findMaster sg13g2_buf_1]
  } else {
    set twin [[ord::get_db] findMaster [regsub {_1$} [$master getName] _2]]
  }
  if { $twin == "NULL" || [$twin getName] in $::eco_banned } {
    error "eco: [$master getName] has no allowed twin"
  }
  return $twin
}

set pending {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $eco_banned } {
    lappend pending $inst
  }
}
set kept [dict create]
set legalise {}
set swaps [dict create]
set wires_kept 0
foreach pass {0 1} label {"in place" "moved one site"} {
  set left {}
  foreach inst $pending {
    set old [$inst getMaster]
    set new [twin $old]
    set name [$inst getName]
    set box [$inst getBBox]
    set y [$box yMin]
    set shifts [list 0 [expr { [$old getWidth] - [$new getWidth] }]]
    if { [$inst getOrient] in {MY R180} } {
      set shifts [lreverse $shifts]
    }
    set x0 [expr { [$box xMin] + [lindex $shifts $pass] }]
    set x1 [expr { $x0 + [$new getWidth] }]
    if { ![fits $name $y $x0 $x1] } {
      lappend left $inst
      continue
    }
    set pins {}
    set cuts [dict create]
    foreach mterm [$new getMTerms] {
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if { $pass > 0 || $iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] isSpecial] } {
        continue
      }
      if { [pin_shapes $old $pin] == [pin_shapes $new $pin] } {
        lappend pins $pin
      } elseif { [[$iterm getNet] getWire] != "NULL" } {
        dict set cuts $pin [pin_cuts $iterm]
      }
    }
    if { ![$inst swapMaster $new] } {
      error "eco: $name cannot take [$new getName]"
    }
    lassign [$inst getLocation] x y_origin
    $inst setLocation [expr { $x + [lindex $shifts $pass] }] $y_origin

    # a reshaped pin keeps its wire where every cut of it still lands on the pin
    dict for {pin pin_cuts} $cuts {
      if { [covered $pin_cuts [$inst findITerm $pin]] } {
        lappend pins $pin
        incr wires_kept
      }
    }
    dict set occupied $y $name [list $x0 $x1]
    dict set kept $name $pins
    dict incr swaps $label
  }
  set pending $left
}
foreach inst $pending {
  if { ![$inst swapMaster [twin [$inst getMaster]]] } {
    error "eco: [$inst getName] cannot take its twin"
  }
  lappend legalise [$inst getName]
  dict set kept [$inst getName] {}
  dict incr swaps legalised
}
dict for {label count} $swaps {
  puts $summary "swapped to an allowed twin, $label: $count"
}
puts $summary "reshaped pins that keep their wires: $wires_kept"

# The twins are timed on the frozen design's extraction, whose wires they
# keep. Extracted again, their output nets would come out wrong, because the
# wires no longer start on a pin (RCX-0114).
set swapped [dict create]
foreach inst [$block getInsts] {
  dict set swapped [$inst getName] [cell_state $inst]
}
timing_summary $summary "drive-2 twins on that extraction, before repair"
puts $summary "electrical violations [electrical_count]"

# start cells stay where they are, swaps that fit included
global_route -start_incremental
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [$inst getName] ni $legalise } {
    $inst setPlacementStatus LOCKED
  }
}

# scan_en is free for the electrical and hold repairs and held low for setup,
# as in the repair stage
unset_case_analysis $scan_enable
repair_design -slew_margin 10 -cap_margin 10

# The resizer judges the wires that it adds by wire load alone, and leaves
# the nets that the router takes round a macro over their limits. Each driver
# still within 10% of a limit gets an sg13g2_buf_4 beside it, which takes all
# its loads. The margin is that of repair_design, since new wires beside a
# net add to its coupling.
set buffer_master [$db findMaster sg13g2_buf_4]
# The frozen level's repair stage names its buffers electrical_N too, so the
# ECO numbers its own from the first number after theirs.
set electrical_fixes 0
foreach inst [$block getInsts] {
  if { [regexp {^electrical_([0-9]+)$} [$inst getName] match number] && $number >= $electrical_fixes } {
    set electrical_fixes [expr { $number + 1 }]
  }
}
buffer_drivers [drivers_over 0.9]

# Rerouting the output nets of the twins cost about 60 ps of setup on the
# first try, so setup is repaired with a margin above the frozen level's
# (specification, section Closure margins).
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal -verbose
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin 0.08 -verbose
set_case_analysis 0 $scan_enable

# new and resized cells are legalised, and the rest keep their status
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $swapped $name] || $name in $legalise \
         || [lindex [dict get $swapped $name] 0] != [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    $inst setPlacementStatus [lindex [dict get $before $name] 4]
  }
}
check_placement -verbose

# Nets whose pins changed or moved are routed again. A pin of a twin that
# kept its place and shape keeps its wire.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $swapped $name] || [dict get $swapped $name] != [cell_state $inst] } {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set changed [expr { ![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] != [net_pins $net] }]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if { [dict exists $moved $name] || \
         ([dict exists $kept $name] && [[$iterm getMTerm] getName] ni [dict get $kept $name]) } {
      set changed 1
    }
  }
  if { $changed } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts $summary "[dict size $moved] cells new, moved or resized after the swap, $rerouted nets routed again"

proc route_and_fill { } {
  global reports diode_master fill_masters
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
  antenna_rounds $diode_master $reports/eco_drc.rpt $reports/eco_antenna.rpt
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
}

route_and_fill

# The database is extracted in another session, because it may be routed
# again below.
set design $::env(DESIGN_NAME)
write_db $final/$design.odb
extract_apart $final/$design.odb $final/$design
lassign [timing_summary $summary "after the change, extracted"] setup hold
set electrical [electrical_count]
puts $summary "electrical violations $electrical"

# Buffers that repair_design added were judged by wire load alone, so a
# routed net of theirs can still break a limit. Each driver over a limit on
# the extraction gets an sg13g2_buf_4 beside it, and only the nets of the new
# buffers are routed again.
if { $electrical > 0 } {
  set round [buffer_round]
  puts $summary "electrical round: [llength $round] buffers, [expr { 2 * [llength $round] }] nets routed again"
  route_and_fill

  write_db $final/$design.odb
  extract_apart $final/$design.odb $final/$design
  lassign [timing_summary $summary "after the electrical round, extracted"] setup hold
  set electrical [electrical_count]
  puts $summary "electrical violations $electrical"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
write_def $final/$design.def
write_verilog -remove_cells $fill_masters $final/$design.v
set markers 0
set file [open $reports/eco_drc.rpt]
foreach line [split [read $file] \n] {
  if { [string match "violation type:*" $line] } {
    incr markers
  }
}
close $file
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts $summary "router DRC markers $markers"
puts $summary "antenna violations $antennas"

# Change against the frozen instances, fill aside. Antenna diodes count here
# as any cell; the sign-off figures leave them out.
set added 0
set resized 0
set moved_cells {}
set now [dict create]
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    continue
  }
  dict set now $inst_name 1
  if { ![dict exists $before $inst_name] } {
    incr added
    continue
  }
  set was [dict get $before $inst_name]
  if { [lindex $was 0] != [[$inst getMaster] getName] } {
    incr resized
  }
  if { [lrange $was 1 3] != [lrange [cell_state $inst] 1 3] } {
    lappend moved_cells $inst_name
  }
}
set removed 0
foreach inst_name [dict keys $before] {
  if { ![dict exists $now $inst_name] } {
    incr removed
  }
}
set total [dict size $before]
puts $summary "\nchange against the $total instances of the frozen design (limit 25% changed)"
foreach {label count} [list added $added removed $removed resized $resized] {
  puts $summary [format "%-8s %6d  %5.2f%%" $label $count [expr { 100.0 * $count / $total }]]
}
set changed [expr { $added + $removed + $resized }]
puts $summary [format "%-8s %6d  %5.2f%%" changed $changed [expr { 100.0 * $changed / $total }]]
puts $summary "start cells moved: [llength $moved_cells]"
close $summary
set file [open $reports/eco_moved.txt w]
puts $file [join $moved_cells \n]
close $file
puts "eco: setup $setup ns, hold $hold ns, $electrical electrical, $markers DRC markers, $antennas antenna violations,\
  [format %.2f [expr { 100.0 * $changed / $total }]]% of instances changed"
report_design_area

# GDS with the kit's cell and macro layouts
set macro_gds {}
foreach lef $::env(ADDITIONAL_LEFS) {
  lappend macro_gds [file join [file dirname [file dirname $lef]] gds [file rootname [file tail $lef]].gds]
}
exec klayout -zz -r [file dirname [info script]]/../flow/stream.py \
  -rd design=$design \
  -rd def_file=$final/$design.def \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] \
  -rd gds=[join [concat $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $macro_gds]] \
  -rd tech=$::env(PLATFORM_DIR)/sg13g2.lyt \
  -rd layer_map=$::env(PLATFORM_DIR)/sg13g2.map \
  -rd out=$final/$design.gds >@ stdout 2>@ stderr
