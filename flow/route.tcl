source [file dirname [info script]]/common.tcl
set ::stage route
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/7_cts.odb

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD_DIR)/reports
set diode_master [$db findMaster sg13g2_antennanp]
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

routing_setup

# A gap between two macros of a side column whose pin edges face away from it
# reaches the band beyond either macro only through the channel, since no
# layer below Metal5 crosses a macro and Metal5 runs across. The placer and
# the resizer take such a net straight over the macro. Each net with pins on
# both sides gets a buffer at the channel corner of the macro between them,
# which drives the pins on the far side of its driver.
set detour_master [$db findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [dbu $::env(MACRO_HALO)]
set columns {}
foreach macro [$block getInsts] {
  if { [[$macro getMaster] isBlock] } {
    dict lappend columns [[$macro getBBox] xMin] $macro
  }
}
set sides {}
dict for {column macros} $columns {
  set macros [lsort -command {apply {{a b} {
    expr { [[$b getBBox] yMin] - [[$a getBBox] yMin] }
  }}} $macros]
  for { set index 0 } { $index < [llength $macros] - 1 } { incr index } {
    set upper [[lindex $macros $index] getBBox]
    set lower [[lindex $macros [expr { $index + 1 }]] getBBox]
    if { [[lindex $macros $index] getOrient] != "MX" || [[lindex $macros [expr { $index + 1 }]] getOrient] != "R0" } {
      continue
    }
    if { [$upper xMin] - [$core xMin] < [$core xMax] - [$upper xMax] } {
      set x0 [$die xMin]
      set x1 [expr { [$upper xMax] + $halo }]
      set corner_x $x1
    } else {
      set x0 [expr { [$upper xMin] - $halo }]
      set x1 [$die xMax]
      set corner_x $x0
    }
    lappend sides [list \
      [list $x0 [expr { [$lower yMax] + $halo }] $x1 [expr { [$upper yMin] - $halo }]] \
      [list $x0 [$die yMin] $x1 [$lower yMax]] [list $corner_x [expr { [$lower yMax] + $halo }]] \
      [list $x0 [$upper yMin] $x1 [$die yMax]] [list $corner_x [expr { [$upper yMin] - $halo }]]]
  }
}
if { [llength $sides] != 2 } {
  error "route: [llength $sides] dead gaps found, the floorplan has two"
}

proc within { point box } {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 }]
}

proc pin_point { pin } {
  if { [string match *dbBTerm* $pin] } {
    set box [[lindex [$pin getBPins] 0] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set box [[$pin getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set detours 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set driver $bterm
    }
  }
  if { $driver == "" || [llength $loads] == 0 } {
    continue
  }
  set driver_point [pin_point $driver]
  foreach side $sides {
    lassign $side gap below below_corner above above_corner
    foreach far [list $below $above] corner [list $below_corner $above_corner] {
      if { [within $driver_point $gap] } {
        set moved [lmap load $loads { if { [within [pin_point $load] $far] } { set load } else { continue } }]
      } elseif { [within $driver_point $far] } {
        set moved [lmap load $loads { if { [within [pin_point $load] $gap] } { set load } else { continue } }]
      } else {
        continue
      }
      if { [llength $moved] == 0 } {
        continue
      }
      lassign $corner x y
      buffer_loads $detour_master $net detour_buffer_$detours $moved [expr { $x - [$detour_master getWidth] / 2 }] $y
      set loads [lmap load $loads { if { $load in $moved } { continue } else { set load } }]
      incr detours
    }
  }
}
puts "route: $detours buffers at the channel corners of the dead gaps"

# The macro views carry no antenna areas, so the checker cannot see a long
# wire into a macro input or out of a macro output. A diode goes beside each
# macro input that a cell drives and beside each gate that a macro drives.
set diodes 0
proc add_diode { net x y } {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master macro_antenna_$diodes]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set driver [$net getFirstOutput]
      if { $driver != "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
        lassign [$iterm getAvgXY] found x y
        add_diode $net $x $y
      }
    } else {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          lassign [$load getAvgXY] found x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "route: $diodes diodes at macro pins"
global_connect
detailed_placement
check_placement -verbose

# global route; it stops on overflow
global_route -congestion_report_file $reports/8_route_congestion.rpt -verbose
estimate_parasitics -global_routing
set summary [open $reports/8_route_timing.txt w]
timing_summary $summary "global route, before repair"

set first_pass 0
set resumed 0
source [file dirname [info script]]/route_rest.tcl
