# Trial of a floorplan: the placed database (5_place.odb, scan flops, clock
# gates and spares in, the clocks still ideal) routed globally, with what
# decides whether the outline can be frozen: placement density by region,
# global-route overflow by layer and the placed worst paths at the slow
# corner, OCV and uncertainty from the constraints. Writes
# reports/trial.txt, reports/trial_paths.txt, reports/trial_grt.txt,
# reports/trial_congestion.rpt and reports/trial.png.
source [file dirname [info script]]/common.tcl
set ::stage trial
load_stage $::env(BUILD_DIR)/5_place.odb

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set summary [open $reports/trial.txt w]
puts $summary "trial of the floorplan of $::env(BUILD_DIR)/5_place.odb"

# regions from the macros: the three gaps between the macro rows, each the
# core's full width less the halos above and below; the channel between the
# halos of the two columns, beside each macro row
set halo [dbu $::env(MACRO_HALO)]
set core [$block getCoreArea]
set macro_x {}
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_x [$box xMin] [$box xMax]
    lappend rows [list [$box yMin] [$box yMax]]
  }
}
set rows [lsort -unique -index 0 -integer $rows]
if { [llength $rows] != 4 } {
  error "trial: [llength $rows] macro rows, the floorplan has four"
}
set macro_x [lsort -integer -unique $macro_x]
set channel_x0 [expr { [lindex $macro_x 1] + $halo }]
set channel_x1 [expr { [lindex $macro_x 2] - $halo }]
set regions [list \
  band_b [list [$core xMin] [expr { [lindex $rows 0 1] + $halo }] [$core xMax] [expr { [lindex $rows 1 0] - $halo }]] \
  middle [list [$core xMin] [expr { [lindex $rows 1 1] + $halo }] [$core xMax] [expr { [lindex $rows 2 0] - $halo }]] \
  band_a [list [$core xMin] [expr { [lindex $rows 2 1] + $halo }] [$core xMax] [expr { [lindex $rows 3 0] - $halo }]]]
foreach index {0 1 2 3} name {channel_p1 channel_p0 channel_c1 channel_c0} {
  lappend regions $name [list $channel_x0 [lindex $rows $index 0] $channel_x1 [lindex $rows $index 1]]
}

# the row area inside a box, and the cells whose centre lies in it
proc overlap { a0 a1 b0 b1 } {
  return [expr { max(0, min($a1, $b1) - max($a0, $b0)) }]
}
puts $summary "\nplacement density: cell area over the row area of each region"
puts $summary [format "%-11s %-30s %12s %12s %8s" region "box (um)" "cells um2" "rows um2" density]
set worst_density 0
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set row_area [expr { $row_area + double([overlap $x0 $x1 [$rbox xMin] [$rbox xMax]]) \
                                    * [overlap $y0 $y1 [$rbox yMin] [$rbox yMax]] }]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set ibox [$inst getBBox]
    set cx [expr { ([$ibox xMin] + [$ibox xMax]) / 2 }]
    set cy [expr { ([$ibox yMin] + [$ibox yMax]) / 2 }]
    if { $cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1 } {
      set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  if { $row_area <= 0 } {
    error "trial: region $name holds no row"
  }
  set density [expr { $cell_area / $row_area }]
  set worst_density [expr { max($worst_density, $density) }]
  set line [format "%-11s %-30s %12.0f %12.0f %7.1f%%" $name \
    [format "(%.0f %.0f) (%.0f %.0f)" [um $x0] [um $y0] [um $x1] [um $y1]] \
    [expr { $cell_area / [dbu 1] / [dbu 1] }] [expr { $row_area / [dbu 1] / [dbu 1] }] [expr { 100 * $density }]]
  puts $summary $line
  puts "trial: $line"
}
puts $summary [format "worst region density %.1f%%" [expr { 100 * $worst_density }]]

# global route as the route stage sets it up, overflow by layer from the
# router's own table
routing_setup
tee -file $reports/trial_grt.txt {
  global_route -allow_congestion -verbose -congestion_report_file $reports/trial_congestion.rpt
}
set channel [open $reports/trial_grt.txt]
set grt [read $channel]
close $channel
puts $summary "\nglobal-route overflow by layer"
set overflow_layers 0
foreach line [split $grt \n] {
  if { [regexp {^\s*(Metal[1-5]|TopMetal[12]|Total)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
          $line match layer resource demand usage max_h max_v total] } {
    puts $summary [format "%-9s usage %6.2f%%  overflow %d" $layer $usage $total]
    incr overflow_layers
  }
}
if { $overflow_layers == 0 } {
  error "trial: no overflow table found in the global router's report"
}

# placed timing on the global routes, slow corner, clocks ideal: as
# placement left it, then after the electrical repair that the tree stage
# starts with, since a few long nets that placement judged short dominate the
# first figure
estimate_parasitics -global_routing
lassign [timing_summary $summary "placed, global routes"] worst_setup worst_hold
puts $summary [format "worst setup slack %.3f ns" $worst_setup]
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_count 1 \
  -fields {input_pins slew capacitance fanout} -digits 3 > $reports/trial_paths.txt
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
estimate_parasitics -global_routing
lassign [timing_summary $summary "placed, global routes, after repair_design"] worst_setup worst_hold
puts $summary [format "worst setup slack after repair_design %.3f ns, %.1f%% of the clk_video period" \
  $worst_setup [expr { 100 * $worst_setup / [get_property [get_clocks clk_video] period] }]]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_count 1 \
  -format end >> $reports/trial_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_count 1 \
  -fields {input_pins slew capacitance fanout} -digits 3 >> $reports/trial_paths.txt
close $summary

# the picture: cells, macros, pins and the bus stage regions
set picture [file normalize $reports/trial.def]
write_def $picture
exec klayout -b -r [file dirname [info script]]/picture.py \
  -rd design=$picture \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] \
  -rd png=$reports/trial.png >@ stdout 2>@ stderr
write_db $::env(BUILD_DIR)/5_trial.odb
