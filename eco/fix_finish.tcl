source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/extract.tcl
set ::stage fix
set ::clock_tree_built 1

set start [file normalize $::env(FIX_START)]
set routed [file normalize $::env(FIX_ROUTED)]
set build $::env(BUILD_DIR)
set reports $build/reports
set final $build/final
set design $::env(DESIGN_NAME)
file mkdir $reports $final
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# every instance of the start, fill included, with master, place and orientation
proc instances { database } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set cells [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $cells
}
set before [instances $start]

load_stage $routed
read_sdc [file dirname [info script]]/revb/cup_top_fix.sdc
source $eco_set_rc
set block [ord::get_db_block]
write_db $final/$design.odb

# revision B on the revised kit, extracted
set summary [open $reports/fix.txt w]
puts $summary "start $start\nkit $eco_kit"
extract_apart $final/$design.odb $final/$design
lassign [timing_summary $summary "revision B on spares, extracted"] setup hold
puts $summary "worst setup slack $setup ns"
puts $summary "worst hold slack $hold ns"
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
puts $summary "electrical violations $electrical"
report_check_types -max_slew -max_capacitance -violators > $reports/fix_electrical.rpt
set antennas [check_antennas -report_file $reports/fix_antenna.rpt]
puts $summary "antenna violations $antennas"
if { [info exists ::env(FIX_VIOLATIONS)] } {
  set file [open $::env(FIX_VIOLATIONS)]
  puts $summary "route violations [string trim [read $file]]"
  close $file
} else {
  puts $summary "route violations not read"
}

# the base layers against the start: no instance added, removed, resized or
# moved, fill included
set changes {}
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { ![dict exists $before $name] } {
    lappend changes "added $name"
  } elseif { [dict get $before $name] != $state } {
    lappend changes "changed $name: [dict get $before $name] to $state"
  }
}
foreach name [dict keys $before] {
  if { ![dict exists $now $name] } {
    lappend changes "removed $name"
  }
}
puts $summary "base layers: [dict size $before] instances of the start, [llength $changes] changed"
foreach line [lrange $changes 0 19] {
  puts $summary "  $line"
}
close $summary

# views
write_def $final/$design.def
write_verilog -remove_cells $fill_masters $final/$design.v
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

puts "fix: setup $setup ns, hold $hold ns, $electrical electrical, $antennas antenna violations,\
  [llength $changes] base-layer changes"
if { [llength $changes] } {
  error "fix: the base layers changed, see $reports/fix.txt"
}

# picture: cells without fill, unused spares green, used ones red
set marks [open $reports/fix_marks.txt w]
set scale [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![string match spare_* [[$iterm getNet] getName]] \
           && [[$iterm getMTerm] getSigType] ni {POWER GROUND CLOCK} && [[$iterm getMTerm] getName] ni {CLK} } {
      set used 1
    }
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $scale }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $scale }]
  set half [expr { $used ? 8 : 4 }]
  puts $marks [format "%s %.2f %.2f %.2f %.2f" [expr { $used ? "used" : "spare" }] \
    [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]]
}
close $marks
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $fill_masters } {
    odb::dbInst_destroy $inst
  }
}
write_def $build/fix_picture.def
exec klayout -b -r [file dirname [info script]]/fix_picture.py \
  -rd design=$build/fix_picture.def \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] \
  -rd marks=$reports/fix_marks.txt \
  -rd png=$reports/fix_final.png >@ stdout 2>@ stderr
