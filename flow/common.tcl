set_thread_count $::env(NUM_CORES)

# corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# the level's constraints: the block's SDC and any that the level adds
proc read_constraints { } {
  read_sdc $::env(SDC_FILE)
  if { [info exists ::env(SDC_EXTRA)] } {
    foreach file $::env(SDC_EXTRA) {
      read_sdc $file
    }
  }
}

# wire resistance and capacitance of the level's kit
proc set_kit_rc { } {
  source $::env(SET_RC_FILE)
}

proc load_stage { database } {
  read_db $database
  read_constraints
  set_kit_rc
  set_dont_use $::env(DONT_USE_CELLS)
}

# every cell and macro supply pin onto VDD and VSS, again after cells are added
proc connect_supplies { } {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc um { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

proc dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# setup and hold per clock and corner, into a report and the log; returns the
# worst setup and hold slack
proc timing_summary { file label } {
  puts $file "\n$label"
  puts $file "clock      corner  setup WNS   setup TNS  hold WNS   hold TNS"
  set worst_setup ""
  set worst_hold ""
  foreach clock [all_clocks] {
    foreach corner {slow fast} {
      set figures {}
      foreach delay {max min} {
        set worst ""
        set total 0.0
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -to $clock \
                        -group_path_count 100000 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if { $worst == "" || $slack < $worst } {
            set worst $slack
          }
          if { $slack < 0 } {
            set total [expr { $total + $slack }]
          }
        }
        lappend figures $worst $total
      }
      set line [format "%-10s %-6s %10.3f %11.3f %9.3f %10.3f" [get_name $clock] $corner {*}$figures]
      puts $file $line
      puts "$::stage: $line"
      set worst_setup [expr { $worst_setup == "" ? [lindex $figures 0] : min($worst_setup, [lindex $figures 0]) }]
      set worst_hold [expr { $worst_hold == "" ? [lindex $figures 2] : min($worst_hold, [lindex $figures 2]) }]
    }
  }
  return [list $worst_setup $worst_hold]
}

# Antennas that the router left get diodes for two rounds. A net that still
# breaks the rule is then ripped up and routed again, because its diodes join
# it above the layer at fault, and each reroute is followed by another diode
# round, since the new wire can break the rule elsewhere.
proc antenna_rounds { diode_master drc_report antenna_report } {
  set block [ord::get_db_block]
  for { set round 0 } { $round < 6 && [check_antennas -report_file $antenna_report] > 0 } { incr round } {
    if { $round in {0 1 3 5} } {
      repair_antennas [$diode_master getName] -iterations 1 -ratio_margin 10
    } else {
      set file [open $antenna_report]
      foreach line [split [read $file] \n] {
        if { [regexp {^Net: (\S+)} $line match name] } {
          puts "$::stage: rerouting $name"
          odb::dbWire_destroy [[$block findNet $name] getWire]
        }
      }
      close $file
    }
    detailed_route -output_drc $drc_report -or_seed $round -verbose 1
  }
}

# routing layers: clocks on the two upper layers, as the tree was built for
proc routing_setup { } {
  set_wire_rc -clock -layer Metal4
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal4-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# a buffer on net that takes over the given loads, placed at x y
proc buffer_loads { master net name loads x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# drivers over a fraction of their slew or capacitance limit, by net. A
# macro input over its own limit (the SRAM's data and address pins allow less
# slew than the cells) is also kept in macro_loads_over, by net, so that its
# buffer can go beside the macro rather than beside the driver.
proc drivers_over { fraction } {
  global macro_loads_over
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 1000 -digits 4
  set checks [sta::redirect_string_end]
  set drivers [dict create]
  set macro_loads_over [dict create]
  foreach line [split $checks \n] {
    if { [regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+} $line match inst_name pin_name limit value] \
           && $value > $fraction * $limit } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if { $inst == "NULL" } {
        error "$::stage: no instance $inst_name in the database"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      dict set drivers [$net getName] [$net getFirstOutput]
      if { [[$inst getMaster] isBlock] && [$iterm isInputSignal] } {
        dict lappend macro_loads_over [$net getName] $iterm
      }
    }
  }
  return $drivers
}

proc buffer_drivers { drivers } {
  global block buffer_master electrical_fixes summary macro_loads_over
  set added {}
  dict for {net_name driver} $drivers {
    if { $driver == "NULL" } {
      puts $summary "electrical: $net_name has no cell driver, left as it is"
      continue
    }
    set net [$block findNet $net_name]
    if { [info exists macro_loads_over] && [dict exists $macro_loads_over $net_name] } {
      # the macro pins over their limit take a buffer of their own at their
      # mean position, which legalisation moves out of the macro's halo
      # in the report's order, each pin once
      set loads {}
      foreach load [dict get $macro_loads_over $net_name] {
        if { $load ni $loads } {
          lappend loads $load
        }
      }
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set place [list [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
      set where "beside [[[lindex $loads 0] getInst] getName]"
    } else {
      set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
      set place [[$driver getInst] getLocation]
      set where "beside its driver"
    }
    set buffer [buffer_loads $buffer_master $net electrical_$electrical_fixes $loads {*}$place]
    [[$buffer findITerm X] getNet] setSigType [$net getSigType]
    puts $summary "electrical: [llength $loads] loads of $net_name behind electrical_$electrical_fixes, $where"
    lappend added $buffer
    incr electrical_fixes
  }
  return $added
}

# One round of buffers on the drivers over their limit, on a routed
# database: only the new buffers move, and only their nets lose their wires.
proc buffer_round { } {
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  set round [buffer_drivers [drivers_over 1.0]]
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  foreach buffer $round {
    foreach iterm [list [$buffer findITerm A] [$buffer findITerm X]] {
      set net [$iterm getNet]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  return $round
}
