source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/spare_island.tcl
set ::stage spares_late
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/9_repair.odb

# Second pass of spare islands, on the routed and repaired database. Cells
# that the clock tree and the repairs added lie beyond the reach of the
# islands of placement, and each group of them gets an island of its own.
# flow/spares_clear.tcl then clears the spare pins and judges the result.

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD_DIR)/reports
set root [file dirname [file dirname [file normalize [info script]]]]
set diode_master [$db findMaster sg13g2_antennanp]
set leaf_master [$db findMaster sg13g2_buf_8]
routing_setup

set summary [open $reports/9_spares.txt w]
read_corners $::env(BUILD_DIR)/9_repair
timing_summary $summary "after repair, extracted"
puts $summary "electrical violations [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]"

# cells beyond the reach on the repaired database
set beyond_file $reports/9_spares_beyond.txt
set log $reports/9_spares_report_before.log
file delete $beyond_file
catch { exec env CHECK_DESIGN=$::env(BUILD_DIR)/9_repair.odb SPARE_BEYOND=$beyond_file \
          openroad -no_init -no_splash -exit $root/scripts/spares.tcl > $log 2>@ stderr }
set channel [open $log]
if { ![file exists $beyond_file] || ![regexp -line {^(pass|FAIL|OPEN) distance: (.*)$} [read $channel] match verdict reach_before] } {
  error "$::stage: the spare report wrote no reach for 9_repair.odb, see $log"
}
close $channel
puts $summary "reach before: $reach_before"
set channel [open $beyond_file]
set beyond [split [string trim [read $channel]] \n]
close $channel

# Groups, farthest cell first: each takes the beyond cells within SPARE_REACH
# of it, as at placement, and its island is anchored on the placed logic
# cell nearest it outside the bus stage regions.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" || [$inst getRegion] != "NULL" \
         || [string match spare_* [$inst getName]] || [string match sg13g2_fill_* [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  lappend candidates [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
                        [$box xMin] [$box yMin]]
}
set reach [dbu $::env(SPARE_REACH)]
set anchors {}
set beyond [lsort -real -decreasing -index 3 $beyond]
while { [llength $beyond] > 0 } {
  lassign [lindex $beyond 0] name x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    set distance [expr { hypot([lindex $candidate 0] - $x, [lindex $candidate 1] - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  lassign $best anchor_x anchor_y
  set group {}
  set rest {}
  foreach cell $beyond {
    if { hypot([lindex $cell 1] - $anchor_x, [lindex $cell 2] - $anchor_y) <= $reach } {
      lappend group [lindex $cell 0]
    } else {
      lappend rest $cell
    }
  }
  set beyond $rest
  if { [llength $group] == 0 } {
    error "$::stage: no cell within reach of the anchor for $name"
  }
  lappend anchors [list [lrange $best 2 3] $group]
}

# clk_video's tree below its port, through buffers only, so that a new leaf
# is never behind a clock gate or an inverter
set tree [list [[$block findBTerm clk_video] getNet]]
for { set index 0 } { $index < [llength $tree] } { incr index } {
  foreach iterm [[lindex $tree $index] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] } {
      set output [[$inst findITerm X] getNet]
      if { $output != "NULL" && $output ni $tree } {
        lappend tree $output
      }
    }
  }
}

remove_fillers
global_route -start_incremental
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# Islands, each with its flops on a new sg13g2_buf_8 leaf from the nearest
# net of the tree. The leaf goes beside that net's nearest pin and drives the
# wire to the island, so the tree itself takes one small load more.
set spare_count 0
set protected {}
set tapped {}
set core [$block getCoreArea]
set pitch [dbu $::env(SPARE_PITCH)]
foreach entry $anchors {
  lassign $entry anchor group
  lassign $anchor x y
  set base [format "spare_x%d_y%d" [expr { ($x - [$core xMin]) / $pitch }] [expr { ($y - [$core yMin]) / $pitch }]]
  set island $base
  set suffix b
  while { [$block findInst ${island}_ff0] != "NULL" } {
    set island $base$suffix
    set suffix [format %c [expr { [scan $suffix %c] + 1 }]]
  }

  set nearest ""
  foreach net $tree {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set distance [expr { hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y) }]
      if { $nearest == "" || $distance < $nearest } {
        set nearest $distance
        set branch $net
        set tap [$iterm getInst]
      }
    }
  }
  set leaf [odb::dbInst_create $block $leaf_master clock_leaf_$island]
  set leaf_net [odb::dbNet_create $block clock_leaf_${island}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $branch
  [$leaf findITerm X] connect $leaf_net
  $leaf setLocation {*}[$tap getLocation]
  $leaf setPlacementStatus PLACED
  dict set tapped [$branch getName] 1

  lappend protected {*}[spare_island $island $x $y $leaf_net]
  set line "island $island at ([um $x], [um $y]) um for [llength $group] cells ([join [lrange $group 0 4] {, }]),\
    flops on a leaf from [$branch getName] [format %.1f [um $nearest]] um away"
  puts $summary $line
  puts "$::stage: $line"
}

# only the new cells move
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
connect_supplies
foreach object $protected {
  $object setDoNotTouch 1
}

dict for {name unused} $tapped {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts $summary "islands: [llength $anchors] of $spare_count cells, [dict size $tapped] tree nets tapped"

if { [llength $anchors] > 0 } {
  detailed_route -output_drc $reports/9_spares_drc.rpt -drc_report_iter_step 10 -verbose 1
  antenna_rounds $diode_master $reports/9_spares_drc.rpt $reports/9_spares_antenna.rpt
}
set islands_db $::env(BUILD_DIR)/9_spares_islands.odb
write_db $islands_db
close $summary

# The router keeps the design that it read first for every later route in
# the session and misses obstructions added since, so the pins are cleared
# in a session of its own.
if { [catch { exec env SPARES_ISLANDS=$islands_db openroad -no_init -no_splash -exit \
                [file dirname [info script]]/spares_clear.tcl >@ stdout 2>@ stderr } message] } {
  error "$::stage: $message"
}
