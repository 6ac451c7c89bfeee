source [file dirname [info script]]/common.tcl
load_stage $::env(BUILD_DIR)/4_pdn.odb

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# The SDC holds the test controls at 0, and the resizer leaves constant nets
# alone, so scan_en would reach every flop unbuffered. They are freed while
# the design is repaired and held again for the timing reports.
set test_controls [get_ports $::env(TEST_CONTROL_PORTS)]
unset_case_analysis $test_controls

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# one free site beside every flop, kept for the drive-2 swap of the rule
# revision; the resizer may upsize a flop, so each drive of a flop family in use is padded
set families {}
foreach cell [all_registers -cells -edge_triggered] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if { ![$master isBlock] } {
    dict set families [regsub {_[0-9]+$} [$master getName] {}] 1
  }
}
set flop_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [dict exists $families [regsub {_[0-9]+$} [$master getName] {}]] } {
      lappend flop_masters [$master getName]
    }
  }
}
set_placement_padding -masters $flop_masters -right $::env(FLOP_PADDING_SITES)
puts "place: padding on $flop_masters"

# pin registers: a register that serves one macro pin alone is placed beside
# that pin, in the rows facing the pin edge, and held there during global placement
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set halo [dbu $::env(MACRO_HALO)]
set pin_registers {}
set shared_registers {}
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set candidates {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set register ""
    if { [$iterm isOutputSignal] } {
      # follow single loads through the read enable gates to the register
      set current $net
      for { set depth 0 } { $depth < 4 } { incr depth } {
        set loads {}
        foreach next [$current getITerms] {
          if { [$next isInputSignal] } {
            lappend loads $next
          }
        }
        if { [llength $loads] != 1 } {
          break
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if { [[$inst getMaster] getName] == $::env(SCAN_FLOP) } {
          if { [[$load getMTerm] getName] == "D" } {
            set register $inst
          }
          break
        }
        if { [[$inst getMaster] isBlock] } {
          break
        }
        set current "NULL"
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            set current [$output getNet]
          }
        }
        if { $current == "NULL" } {
          break
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if { $driver != "NULL" && [[[$driver getInst] getMaster] getName] == $::env(SCAN_FLOP) } {
        set dedicated 1
        foreach load [$net getITerms] {
          if { $load != $driver && [$load getInst] != $macro } {
            set dedicated 0
          }
        }
        if { $dedicated } {
          set register [$driver getInst]
        } else {
          dict set shared_registers [$driver getInst] 1
        }
      }
    }
    if { $register != "" && ![dict exists $pin_registers $register] } {
      dict set pin_registers $register 1
      lappend candidates [list [lindex [$iterm getAvgXY] 1] $register]
    }
  }

  # pack the registers in rows away from the pin edge, each as near its pin as it fits
  if { [$macro getOrient] == "R0" } {
    set first_row [expr { ([$box yMin] - $halo - [$core yMin]) / $row_height - 1 }]
    set step -1
  } else {
    set first_row [expr { ([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height }]
    set step 1
  }
  set row_end {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate pin_x register
    set width [expr { [[$register getMaster] getWidth] + $::env(FLOP_PADDING_SITES) * $site_width }]
    set x [expr { $pin_x - $width / 2 }]
    set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - $width) }]
    set row 0
    while { [dict exists $row_end $row] && [dict get $row_end $row] > $x + $width } {
      incr row
    }
    if { [dict exists $row_end $row] } {
      set x [expr { max($x, [dict get $row_end $row]) }]
    }
    dict set row_end $row [expr { $x + $width }]
    set y [expr { [$core yMin] + ($first_row + $step * $row) * $row_height }]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
  }
}
puts "place: [dict size $pin_registers] pin registers beside macro pins,\
  [dict size $shared_registers] registers shared by several macros left to the placer"

# global placement
set gpl_args [list -density $::env(PLACE_DENSITY) -routability_driven]
if { $::env(GPL_TIMING_DRIVEN) } {
  lappend gpl_args -timing_driven
}
global_placement {*}$gpl_args
dict for {register unused} $pin_registers {
  $register setPlacementStatus PLACED
}

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# legalisation
detailed_placement

# Spare cells for metal-only changes, on the legal placement with the port
# and repair buffers in it, so that the islands reach every cell; the
# legaliser then moves only the islands and the cells in their way
source [file dirname [info script]]/spares.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# every flop keeps a free site on its right
set row_cells {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
  }
}
set crowded 0
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  foreach cell [lrange $cells 0 end-1] next [lrange $cells 1 end] {
    if { [lindex $cell 2] in $flop_masters \
           && [lindex $next 0] - [lindex $cell 1] < $::env(FLOP_PADDING_SITES) * $site_width } {
      incr crowded
    }
  }
}
if { $crowded } {
  error "place: $crowded flops without a free site on their right"
}

# supplies reach every placed cell and macro pin
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_supplies
    }
  }
}
if { $open_supplies } {
  error "place: $open_supplies supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/5_place_grid_$net.rpt
}

# electrical checks with the test controls free, timing with them held
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt
set electrical [format "violations: max slew %d, max capacitance %d, max fanout %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "place: $electrical"
set_case_analysis 0 $test_controls

# placed timing at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout} \
  -digits 3 > $reports/5_place_setup.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3

set summary [open $reports/5_place_timing.txt w]
foreach clock [all_clocks] {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -scenes slow -to $clock \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  set line [format "%-10s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
    [get_name $clock] $worst $total $failing]
  puts "place: $line"
  puts $summary $line
}

puts $summary "\nten worst setup paths, slow corner"
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 9] {
  set line [format "%8.3f  %-60s  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts "place: $line"
  puts $summary $line
}
close $summary

# utilisation: cells and macros over the core
set scale [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $scale }]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set buffer_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $scale }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
    if { [string match sg13g2_buf_* [$master getName]] } {
      incr buffer_count
    }
  }
}
set utilisation [format "place: %d cells (%d buffers), cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilisation %.1f%%" \
  $cell_count $buffer_count $cell_area $macro_area $core_area \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts $utilisation
set summary [open $reports/5_place_timing.txt a]
puts $summary "\n[string range $utilisation 7 end]"
puts $summary $electrical
close $summary
report_design_area

# picture
write_def $::env(BUILD_DIR)/5_place.def
exec klayout -b -r [file dirname [info script]]/picture.py \
  -rd design=$::env(BUILD_DIR)/5_place.def \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] \
  -rd png=$reports/5_place.png >@ stdout 2>@ stderr

write_db $::env(BUILD_DIR)/5_place.odb
