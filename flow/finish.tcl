source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl
set ::stage final
set ::clock_tree_built 1
load_stage $::env(FINAL_START)

set block [ord::get_db_block]
set final $::env(BUILD_DIR)/final
set reports $::env(BUILD_DIR)/reports
file mkdir $final

# views, written ahead of extraction
global_connect
write_db $final/$::env(DESIGN_NAME).odb
write_def $final/$::env(DESIGN_NAME).def
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match sg13g2_fill_* [$master getName]] } {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $final/$::env(DESIGN_NAME).v

# extracted timing at both corners
extract_corners $final/$::env(DESIGN_NAME)

set summary [open $reports/10_final_timing.txt w]
timing_summary $summary "routed, extracted"

# clock arrivals: registers of each clock, and each macro against its registers
puts $summary "\nclock      registers  late mean  late spread  early mean  early spread"
foreach clock [all_clocks] {
  set lates {}
  set earlies {}
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      lappend lates [get_property $pin arrival_max_rise]
      lappend earlies [get_property $pin arrival_min_rise]
    }
  }
  set line [format "%-10s %9d  %9.3f  %11.3f  %10.3f  %12.3f" [get_name $clock] [llength $lates] \
    [expr { [tcl::mathop::+ {*}$lates] / [llength $lates] }] \
    [expr { [tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates] }] \
    [expr { [tcl::mathop::+ {*}$earlies] / [llength $earlies] }] \
    [expr { [tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies] }]]
  puts $summary $line
  puts "final: $line"
}

puts $summary "\nmacro                                         registers  lead slow  lead fast"
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { $inst == $macro || [$inst findITerm SCD] == "NULL" } {
        continue
      }
      if { ([$iterm isInputSignal] && [$other isOutputSignal]) || \
           ([$iterm isOutputSignal] && [[$other getMTerm] getName] == "D") } {
        dict set registers [get_pins [$inst getName]/CLK] 1
      }
    }
  }
  set clock_pin [get_pins [$macro getName]/A_CLK]
  set lates [lmap pin [dict keys $registers] { get_property $pin arrival_max_rise }]
  set earlies [lmap pin [dict keys $registers] { get_property $pin arrival_min_rise }]
  set line [format "%-45s %9d  %9.3f  %9.3f" [$macro getName] [dict size $registers] \
    [expr { [tcl::mathop::+ {*}$lates] / [llength $lates] - [get_property $clock_pin arrival_max_rise] }] \
    [expr { [tcl::mathop::+ {*}$earlies] / [llength $earlies] - [get_property $clock_pin arrival_min_rise] }]]
  puts $summary $line
  puts "final: $line"
}
# hold buffers of every repair, by the resizer's names
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match sg13g2_fill_* [$master getName]] } {
    continue
  }
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  set cell_area [expr { $cell_area + $area }]
  incr cell_count
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $area }]
  }
}
set line [format "%d cells, %.0f um2 without fill; %d hold buffers, %.0f um2, %.2f%% of the cell area (limit 8%%)" \
  $cell_count $cell_area $hold_count $hold_area [expr { 100.0 * $hold_area / $cell_area }]]
puts $summary "\n$line"
puts "final: $line"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_final_electrical.rpt
report_design_area

# picture of the cells without fill, then the GDS with the kit's cell and
# macro layouts
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}
write_def $final/picture.def
exec klayout -b -r [file dirname [info script]]/picture.py \
  -rd design=$final/picture.def \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] \
  -rd png=$reports/final.png >@ stdout 2>@ stderr
set macro_gds {}
foreach lef $::env(ADDITIONAL_LEFS) {
  lappend macro_gds [file join [file dirname [file dirname $lef]] gds [file rootname [file tail $lef]].gds]
}
exec klayout -zz -r [file dirname [info script]]/stream.py \
  -rd design=$::env(DESIGN_NAME) \
  -rd def_file=$final/$::env(DESIGN_NAME).def \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] \
  -rd gds=[join [concat $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $macro_gds]] \
  -rd tech=$::env(PLATFORM_DIR)/sg13g2.lyt \
  -rd layer_map=$::env(PLATFORM_DIR)/sg13g2.map \
  -rd out=$final/$::env(DESIGN_NAME).gds >@ stdout 2>@ stderr
