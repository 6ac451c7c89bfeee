# openroad -exit scripts/targets.tcl, with the flow's settings in the environment
# and CHECK_DESIGN naming a routed or placed database
source flow/common.tcl
read_db $::env(CHECK_DESIGN)
read_constraints
set_kit_rc
set block [ord::get_db_block]

set passed 0
set failed 0
proc verdict { ok name text } {
  global passed failed
  if { $ok } {
    incr passed
    puts "pass $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

# parasitics: extracted where the database is routed
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  source flow/extract.tcl
  extract_corners [file rootname $::env(CHECK_DESIGN)].targets
  set parasitics "extracted at each corner"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# clk_fab insertion delay
set latest 0.0
set sinks 0
foreach cell [all_registers -cells -clock clk_fab -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set latest [expr { max($latest, $arrival) }]
  incr sinks
}
verdict [expr { $sinks > 0 && $latest <= 2.7 }] fab_insertion \
  [format "%.3f ns at the latest of %d clk_fab registers (at most 2.7), parasitics %s" $latest $sinks $parasitics]

# hold buffers, as repair_timing names them
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set delay_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_SPACER" } {
    continue
  }
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  set cell_area [expr { $cell_area + $area }]
  if { [string match hold* [$inst getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $area }]
  }
  if { [string match sg13g2_dlygate* [$master getName]] } {
    lappend delay_cells [$inst getName]
  }
}
set share [expr { $cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0 }]
verdict [expr { $cell_area > 0 && $share < 8.0 }] hold_buffers \
  [format "%d buffers, %.0f um2, %.2f%% of %.0f um2 cell area (under 8)" $hold_count $hold_area $share $cell_area]

verdict [expr { [llength $delay_cells] == 0 }] delay_cells \
  "[llength $delay_cells] delay cells [lrange $delay_cells 0 4]"

puts "$passed passed, $failed failed"
if { $failed } {
  exit 1
}
