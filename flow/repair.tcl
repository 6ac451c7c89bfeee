source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl
set ::stage repair
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/8_route.odb

# Repair on the routed database with extracted parasitics. Detailed routing
# detours round the macros where global routing did not, so slew, capacitance,
# setup and hold are judged again from extraction, the cells that miss are
# mended, and only the nets that changed are routed again.

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD_DIR)/reports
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

# clock pins whose slew at the slow corner is over the bar, with their nets
proc clock_slews { limit } {
  set block [ord::get_db_block]
  set over {}
  foreach inst [$block getInsts] {
    foreach name {CLK GATE_N} {
      set iterm [$inst findITerm $name]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        continue
      }
      set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "name == $name"]
      if { $pin == "" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew > $limit } {
        dict lappend over [[$iterm getNet] getName] [list $iterm $slew]
      }
    }
  }
  return $over
}

set summary [open $reports/9_repair.txt w]
extract_apart $::env(BUILD_DIR)/8_route.odb $::env(BUILD_DIR)/9_repair_before
lassign [timing_summary $summary "routed, extracted, before repair"] setup hold
set electrical [electrical_count]
puts $summary "electrical violations $electrical"

# every cell and the pins of every net as they stand
proc cell_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}

proc net_states { } {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set states [$net getName] [net_pins $net]
    }
  }
  return $states
}

# A gate that the router left on a long Metal2 piece gets a buffer of
# sg13g2_buf_16 ahead of it, whose input has 6.4 times its gate area.
proc antenna_gates { report } {
  global antenna_fixes summary
  set block [ord::get_db_block]
  set antenna_buffer [[ord::get_db] findMaster sg13g2_buf_16]
  set net_name ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {^Net: (\S+)} $line match net_name] } {
      continue
    }
    if { $net_name == "" || ![regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line match inst_name pin_name] } {
      continue
    }
    set net [$block findNet $net_name]
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if { ![$iterm isInputSignal] } {
      continue
    }
    set name antenna_gate_$antenna_fixes
    buffer_loads $antenna_buffer $net $name [list $iterm] {*}[[$iterm getInst] getLocation]
    puts $summary "antenna: $inst_name/$pin_name on $net_name behind $name"
    incr antenna_fixes
  }
  close $file
}

# New and resized cells are legalised while the rest stay, and every net
# whose pins changed or moved loses its wire, to be routed again.
proc legalise_and_release { before pins_before } {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      incr added
      $inst setPlacementStatus PLACED
    } elseif { [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
      incr resized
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

  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [lrange [dict get $before $name] 0 3] != \
           [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      dict set moved $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins [net_pins $net]
    set changed [expr { ![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] != $pins }]
    foreach iterm [$net getITerms] {
      if { [dict exists $moved [[$iterm getInst] getName]] } {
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
  return "$added cells added, $resized resized, [dict size $moved] moved or new, $rerouted nets routed again"
}

set before [cell_states]
set pins_before [net_states]

remove_fillers
global_route -start_incremental

# Clock pins over 0.14 ns at the slow corner get a buffer of their own beside
# them, fed from the same net: the bar is 0.15 ns at the typical corner, where
# clock-pin slews read about 0.9 times the slow corner's. The few registers
# behind it arrive about 0.1 ns later, which timing repair then sees.
set clock_buffer [$db findMaster sg13g2_buf_8]
set clock_fixes 0

# Where CLOCK_SLEW_GROUP is set, a net's loads go into groups, each within
# that many um of its first load, and each group gets its own buffer: a leaf
# of the small outline's macro tree can hold registers of band A and band B,
# and one buffer between them drives the whole span again.
set group_reach [expr { [info exists ::env(CLOCK_SLEW_GROUP)] ? [dbu $::env(CLOCK_SLEW_GROUP)] : -1 }]
dict for {net_name loads} [clock_slews 0.14] {
  set net [$block findNet $net_name]
  set groups {}
  foreach load $loads {
    set box [[[lindex $load 0] getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set joined 0
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      lassign [lindex $groups $index 0] first_x first_y
      if { $group_reach < 0 || abs($x - $first_x) + abs($y - $first_y) <= $group_reach } {
        lset groups $index end+1 [list $x $y [lindex $load 0]]
        set joined 1
        break
      }
    }
    if { !$joined } {
      lappend groups [list [list $x $y [lindex $load 0]]]
    }
  }
  foreach group $groups {
    set xs [lmap member $group { lindex $member 0 }]
    set ys [lmap member $group { lindex $member 1 }]
    set name clock_slew_$clock_fixes
    set buffer [buffer_loads $clock_buffer $net $name [lmap member $group { lindex $member 2 }] \
      [expr { round([tcl::mathop::+ {*}$xs] / [llength $xs]) }] [expr { round([tcl::mathop::+ {*}$ys] / [llength $ys]) }]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    puts $summary "clock slew: [llength $group] pins of $net_name behind $name"
    incr clock_fixes
  }
}

set antenna_fixes 0
antenna_gates $reports/8_route_antenna.rpt

# unchanged cells stay where they are; new and resized ones are legalised
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# scan_en is free for the electrical and hold repairs, so that its tree and
# the shift paths are mended too, and held low for setup as in use
unset_case_analysis $scan_enable
repair_design -slew_margin 10 -cap_margin 10

# Setup and hold are repaired beyond zero, because routing and slack differ
# from one build machine to the next (margins derived in the specification,
# section Closure margins).
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin 0.08 -repair_tns 100 -skip_buffer_removal -verbose
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin 0.08 -verbose
set_case_analysis 0 $scan_enable

set changes [legalise_and_release $before $pins_before]
global_route -end_incremental -congestion_report_file $reports/9_repair_congestion.rpt
puts "repair: $changes"
puts $summary "repair: $changes"

detailed_route -output_drc $reports/9_repair_drc.rpt -drc_report_iter_step 10 -verbose 1
antenna_rounds $diode_master $reports/9_repair_drc.rpt $reports/9_repair_antenna.rpt

filler_placement $fill_masters
global_connect
check_placement -verbose

# extracted in another session, since it may be routed again below
write_db $::env(BUILD_DIR)/9_repair.odb
extract_apart $::env(BUILD_DIR)/9_repair.odb $::env(BUILD_DIR)/9_repair
lassign [timing_summary $summary "routed, extracted, after repair"] setup hold
set electrical [electrical_count]
puts $summary "electrical violations $electrical"

# Cells that the repair added were judged on estimated wires, so a routed net
# of theirs can still break a limit. Each driver over a limit on the
# extraction gets an sg13g2_buf_4 beside it, and only the new buffers' nets are
# routed again.
if { $electrical > 0 } {
  set buffer_master [$db findMaster sg13g2_buf_4]
  set electrical_fixes 0
  set round [buffer_round]
  puts $summary "electrical round: [llength $round] buffers, [expr { 2 * [llength $round] }] nets routed again"
  detailed_route -output_drc $reports/9_repair_drc.rpt -drc_report_iter_step 10 -verbose 1
  antenna_rounds $diode_master $reports/9_repair_drc.rpt $reports/9_repair_antenna.rpt
  filler_placement $fill_masters
  global_connect
  check_placement -verbose

  write_db $::env(BUILD_DIR)/9_repair.odb
  extract_apart $::env(BUILD_DIR)/9_repair.odb $::env(BUILD_DIR)/9_repair
  lassign [timing_summary $summary "after the electrical round, extracted"] setup hold
  set electrical [electrical_count]
  puts $summary "electrical violations $electrical"
}
# A second round on the extracted result, where rerouting took setup or hold
# below half the margin or the router left an antenna: each such gate gets
# its buffer, setup and hold are repaired again on the extraction, and only
# what changed is routed again.
set antennas [check_antennas -report_file $reports/9_repair_antenna.rpt]
if { $setup < 0.04 || $hold < 0.04 || $antennas > 0 } {
  set before [cell_states]
  set pins_before [net_states]
  remove_fillers
  global_route -start_incremental
  antenna_gates $reports/9_repair_antenna.rpt
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  set_case_analysis 0 $scan_enable
  repair_timing -setup -setup_margin 0.08 -repair_tns 100 -skip_buffer_removal -verbose
  unset_case_analysis $scan_enable
  repair_timing -hold -hold_margin 0.08 -verbose
  set_case_analysis 0 $scan_enable
  set changes [legalise_and_release $before $pins_before]
  global_route -end_incremental
  puts "repair: second round, $changes"
  puts $summary "second round: $changes"
  detailed_route -output_drc $reports/9_repair_drc.rpt -drc_report_iter_step 10 -verbose 1
  antenna_rounds $diode_master $reports/9_repair_drc.rpt $reports/9_repair_antenna.rpt
  filler_placement $fill_masters
  global_connect
  check_placement -verbose

  write_db $::env(BUILD_DIR)/9_repair.odb
  extract_apart $::env(BUILD_DIR)/9_repair.odb $::env(BUILD_DIR)/9_repair
  lassign [timing_summary $summary "after the second round, extracted"] setup hold
  set electrical [electrical_count]
  puts $summary "electrical violations $electrical"
}

set markers 0
if { [file exists $reports/9_repair_drc.rpt] } {
  set file [open $reports/9_repair_drc.rpt]
  foreach line [split [read $file] \n] {
    if { [string match "violation type:*" $line] } {
      incr markers
    }
  }
  close $file
}
set antennas [check_antennas -report_file $reports/9_repair_antenna.rpt]
puts $summary "router DRC markers $markers"
puts $summary "antenna violations $antennas"
puts $summary "clock pins given a buffer for slew: $clock_fixes nets"
puts $summary "gates given a buffer for antenna ratio: $antenna_fixes"
close $summary
puts "repair: setup $setup ns, hold $hold ns, $electrical electrical, $markers DRC markers, $antennas antenna violations"
report_design_area

