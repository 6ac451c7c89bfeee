# usage: CHECK_DESIGN=design.odb [SPARE_TABLE=islands.rst] openroad -no_init -no_splash -exit scripts/spares.tcl

set passed 0
set failed 0
set open 0

# Items that signoff/pending lists as spare_NAME are still run and printed,
# but a miss there is open rather than failed. SPARE_READ_PENDING=0 leaves the
# rows out, for a level that meets every item.
set pending {}
set pending_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]
if { [info exists ::env(SPARE_READ_PENDING)] && $::env(SPARE_READ_PENDING) == 0 } {
  puts "pending: rows of $pending_file not read"
} elseif { [file readable $pending_file] } {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if { [regexp {^spare_(\S+)\s+(.*)$} $line match name reason] } {
      dict set pending $name $reason
    }
  }
  close $channel
}

proc item { name ok detail } {
  global passed failed open pending
  if { $ok } {
    incr passed
    puts "pass $name: [string trimright $detail]"
  } elseif { [dict exists $pending $name] } {
    incr open
    puts "OPEN $name: [string trimright $detail] (pending: [dict get $pending $name])"
  } else {
    incr failed
    puts "FAIL $name: [string trimright $detail]"
  }
}

proc finish {} {
  global passed failed open
  puts "spares: $passed passed, $failed failed, $open open"
  exit [expr { $failed > 0 }]
}

proc um { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# design
if { ![info exists ::env(CHECK_DESIGN)] || ![file readable $::env(CHECK_DESIGN)] } {
  item design 0 "no readable database in CHECK_DESIGN"
  finish
}
set design $::env(CHECK_DESIGN)
if { [catch { read_db $design } message] } {
  item design 0 "$design does not read: $message"
  finish
}
set block [ord::get_db_block]

# banned masters, from the script that revises the kit
set kit_script [file join [file dirname [file dirname [file normalize [info script]]]] eco revise_kit.py]
set banned_cells {}
if { ![catch { open $kit_script } channel] } {
  set text [read $channel]
  close $channel
  if { [regexp {\nBANNED_CELLS = \[([^\]]*)\]} $text match entries] } {
    set banned_cells [lmap {match name} [regexp -all -inline {"([^"]+)"} $entries] { set name }]
  }
}

# island contents by role
set roles [dict create \
  ff0 sg13g2_dfrbpq_2 ff1 sg13g2_dfrbpq_2 mux0 sg13g2_mux2_1 mux1 sg13g2_mux2_1 \
  nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 \
  xnor sg13g2_xnor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 buf sg13g2_buf_4 \
  diode sg13g2_antennanp lo0 sg13g2_tielo lo1 sg13g2_tielo lo2 sg13g2_tielo hi0 sg13g2_tiehi]
set tie_masters {sg13g2_tielo sg13g2_tiehi}

# spares by island, and the standard cells around them
set members {}
set strays {}
set cells {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if { [$master getType] == "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} $master_name] } {
    continue
  }
  set area [expr { [um $block [$master getWidth]] * [um $block [$master getHeight]] }]
  set cell_area [expr { $cell_area + $area }]
  if { ![string match spare_* $name] } {
    if { [$inst isPlaced] } {
      lappend cells $name {*}[centre $inst]
    }
    continue
  }
  set spare_area [expr { $spare_area + $area }]
  if { [regexp {^(spare_x[0-9]+_y[0-9]+[a-z]*)_([a-z]+[0-9]*)$} $name match island role] } {
    dict set members $island $role $inst
  } else {
    lappend strays $name
  }
}
set spare_count [expr { [llength $strays] + [llength [concat {*}[dict values $members]]] / 2 }]
item spares [expr { $spare_count > 0 }] "$spare_count spare cells in [dict size $members] islands"
if { $spare_count == 0 } {
  finish
}

# the nets of each island's ties
set tie_nets {}
dict for {island contents} $members {
  dict set tie_nets $island {}
  dict for {role inst} $contents {
    if { [[$inst getMaster] getName] ni $tie_masters } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getIoType] == "OUTPUT" && [$iterm getNet] != "NULL" } {
        dict lappend tie_nets $island [[$iterm getNet] getName]
      }
    }
  }
}

# A spare is used once an input leaves its island's tie nets or an output is
# connected. A tie is used once its net reaches a cell outside its island, and
# the diode once its pin is connected. Clock pins are on the tree anyway.
set used {}
dict for {island contents} $members {
  set own [lmap inst [dict values $contents] { $inst getName }]
  dict for {role inst} $contents {
    set master_name [[$inst getMaster] getName]
    set state 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      set net [$iterm getNet]
      if { $master_name in $tie_masters } {
        if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
          set state 1
        } else {
          foreach load [$net getITerms] {
            if { [[$load getInst] getName] ni $own } {
              set state 1
            }
          }
        }
      } elseif { $role == "diode" || [$mterm getIoType] == "OUTPUT" } {
        if { $net != "NULL" } {
          set state 1
        }
      } elseif { $net == "NULL" || [$net getName] ni [dict get $tie_nets $island] } {
        set state 1
      }
    }
    dict set used [$inst getName] $state
  }
}
set used_count [llength [lsearch -all [dict values $used] 1]]

# by type
set counts {}
set taken_counts {}
dict for {island contents} $members {
  dict for {role inst} $contents {
    set master_name [[$inst getMaster] getName]
    dict incr counts $master_name
    dict incr taken_counts $master_name [dict get $used [$inst getName]]
  }
}
foreach master_name [lsort [dict keys $counts]] {
  set count [dict get $counts $master_name]
  set taken [dict get $taken_counts $master_name]
  puts "type $master_name: $count spares, $taken used, [expr { $count - $taken }] free"
}
if { [llength $strays] > 0 } {
  puts "type unknown: [llength $strays] spares named outside any island ([lrange $strays 0 4])"
}

# clock of each spare flop, through the buffers and inverters of its tree
proc clock_source { iterm } {
  set net [$iterm getNet]
  set depth 0
  while { $net != "NULL" && $depth < 64 } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $depth]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list "undriven net [$net getName]" $depth]
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]] } {
      return [list "[$inst getName] ([[$inst getMaster] getName])" $depth]
    }
    set net [[$inst findITerm A] getNet]
    incr depth
  }
  return [list "no clock net" $depth]
}

set island_clock {}
set clock_counts {}
set off_clock {}
set on_port {}
set depths {}
dict for {island contents} $members {
  dict set island_clock $island {}
  dict for {role inst} $contents {
    if { ![string match ff* $role] } {
      continue
    }
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" } {
      lappend off_clock "[$inst getName] has no CLK pin"
      continue
    }
    lassign [clock_source $iterm] source depth
    if { $source ni {clk_video clk_reg} } {
      lappend off_clock "[$inst getName] reaches $source"
      continue
    }
    dict incr clock_counts $source
    if { $source ni [dict get $island_clock $island] } {
      dict lappend island_clock $island $source
    }
    if { $depth == 0 } {
      lappend on_port [$inst getName]
    } else {
      lappend depths $depth
    }
  }
}
set flop_count [expr { [llength $off_clock] + [tcl::mathop::+ 0 {*}[dict values $clock_counts]] }]
set tree [expr { [llength $depths] == 0 ? "none on a built tree" : \
  "[llength $depths] on a built tree, [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] buffers below the port" }]
item clocks [expr { $flop_count > 0 && [llength $off_clock] == 0 }] \
  "$flop_count spare flops, [join [lmap {clock count} $clock_counts { string cat $count " on " $clock }] {, }]; $tree,\
   [llength $on_port] straight on the port net [join [lrange $off_clock 0 4] {; }]"

# by island: free flops, mux2 and NAND2 by location, the rest counted
set incomplete {}
set free_points {}
set table_rows {}
foreach island [lsort -dictionary [dict keys $members]] {
  set contents [dict get $members $island]
  set missing {}
  dict for {role master_name} $roles {
    if { ![dict exists $contents $role] } {
      lappend missing $role
    } elseif { [[[dict get $contents $role] getMaster] getName] != $master_name } {
      lappend missing "$role as $master_name"
    }
  }
  if { [llength $missing] > 0 } {
    lappend incomplete "$island lacks [join $missing {, }]"
  }

  set points [dict create sg13g2_dfrbpq_2 {} sg13g2_mux2_1 {} sg13g2_nand2_1 {}]
  set others 0
  set taken {}
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  dict for {role inst} $contents {
    set box [$inst getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
    set master_name [[$inst getMaster] getName]
    if { [dict get $used [$inst getName]] } {
      lappend taken $role
    } elseif { [dict exists $points $master_name] } {
      dict lappend points $master_name {*}[centre $inst]
    } elseif { $master_name ni $tie_masters } {
      incr others
    }
  }
  if { [lsearch -exact [dict values $points] {}] < 0 } {
    dict set free_points $island [dict values $points]
  }
  set x [format %.1f [um $block [expr { ($x0 + $x1) / 2 }]]]
  set y [format %.1f [um $block [expr { ($y0 + $y1) / 2 }]]]
  set clock [expr { [llength [dict get $island_clock $island]] ? [join [dict get $island_clock $island] {, }] : "none" }]
  set free [lmap master_name {sg13g2_dfrbpq_2 sg13g2_mux2_1 sg13g2_nand2_1} { expr { [llength [dict get $points $master_name]] / 2 } }]
  puts "island $island at ($x, $y) um: [dict size $contents] spares, [llength $taken] used\
    [expr { [llength $taken] ? "([join $taken {, }]) " : "" }]and [expr { [dict size $contents] - [llength $taken] }] free, $clock"
  lappend table_rows [list $island $x $y $clock {*}$free $others [llength $taken]]
}
item islands [expr { [llength $incomplete] == 0 && [llength $strays] == 0 }] \
  "[dict size $members] islands, [llength $incomplete] missing a spare type,\
   [llength $strays] spares outside any island [join [concat [lrange $incomplete 0 4] [lrange $strays 0 4]] {; }]"

# area, over the standard cells with the spares and without them
set share [expr { $cell_area > 0 ? 100.0 * $spare_area / $cell_area : 100.0 }]
set plain_area [expr { $cell_area - $spare_area }]
set plain_share [expr { $plain_area > 0 ? 100.0 * $spare_area / $plain_area : 100.0 }]
# The share is judged on a database with its clock tree, since the tree and
# the repairs add some 14% to the placed cell area; before it, it is a figure.
set area_text "[format %.0f $spare_area] um2 of spares, [format %.2f $share]% of [format %.0f $cell_area] um2 standard-cell area with them (1 to 3), [format %.2f $plain_share]% of [format %.0f $plain_area] um2 without; macros, fill and decap excluded"
if { [llength $depths] == 0 } {
  puts "figure area: $area_text; not judged before the clock tree"
} else {
  item area [expr { $share >= 1.0 && $share <= 3.0 }] $area_text
}

# Distance from each cell to the nearest island that can still build a
# register stage: the farthest of its nearest free flop, mux2 and NAND2.
set worst -1.0
set worst_cell ""
set worst_island ""
set target [expr { 200.0 * [$block getDbUnitsPerMicron] }]
set beyond 0
set beyond_cells {}
foreach {name x y} $cells {
  set best 1e18
  set best_island ""
  dict for {island groups} $free_points {
    set far 0.0
    foreach group $groups {
      set near 1e18
      foreach {px py} $group {
        set near [expr { min($near, hypot($px - $x, $py - $y)) }]
      }
      set far [expr { max($far, $near) }]
    }
    if { $far < $best } {
      set best $far
      set best_island $island
    }
  }
  if { $best > $target } {
    incr beyond
    lappend beyond_cells [list $name $x $y [format %.1f [um $block $best]]]
  }
  if { $best > $worst } {
    set worst $best
    set worst_cell $name
    set worst_island $best_island
  }
}
set complete [dict size $free_points]
if { $worst_island == "" } {
  set distance "no island keeps a free flop, mux2 and NAND2"
} else {
  set distance [format "%.1f um from %s to island %s, %d cells beyond 200 um" [um $block $worst] $worst_cell $worst_island $beyond]
}
if { $used_count == 0 } {
  item distance [expr { $worst_island != "" && $worst <= $target }] \
    "$distance (at most 200), over [expr { [llength $cells] / 3 }] cells and $complete islands"
} else {
  # Once a change has taken spares, three quarters of the islands must still
  # be able to build a register stage for the next one.
  puts "distance: $distance, not checked with $used_count spares used"
  set complete_share [expr { 100.0 * $complete / [dict size $members] }]
  item complete_islands [expr { $complete_share >= 75.0 }] \
    [format "%d of %d islands (%.0f%%, at least 75) keep a free flop, mux2 and NAND2" \
      $complete [dict size $members] $complete_share]
}

# cells beyond the target, for the second pass of islands
if { [info exists ::env(SPARE_BEYOND)] } {
  if { [catch {
    set channel [open $::env(SPARE_BEYOND) w]
    foreach cell $beyond_cells {
      puts $channel $cell
    }
    close $channel
  } message] } {
    item beyond 0 "$::env(SPARE_BEYOND) not written: $message"
  } else {
    puts "beyond: [llength $beyond_cells] cells beyond 200 um written to $::env(SPARE_BEYOND)"
  }
}

# Free decode gates at the register port, within SPARE_PORT_REACH of the
# nearest buffer on a pin of SPARE_PORT, against the minimum of each group
# of SPARE_PORT_CELLS.
if { ![info exists ::env(SPARE_PORT)] } {
  puts "port: not checked, SPARE_PORT names no register port at this level"
} else {
  set taps {}
  set port_pins 0
  foreach bterm [$block getBTerms] {
    set patterns [lmap pattern $::env(SPARE_PORT) { if { [string match $pattern [$bterm getName]] } { set pattern } else { continue } }]
    if { [llength $patterns] == 0 } {
      continue
    }
    incr port_pins
    set net [$bterm getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [regexp {^sg13g2_buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]] } {
        lappend taps [centre [$iterm getInst]]
      }
    }
  }
  set port_reach [expr { [info exists ::env(SPARE_PORT_REACH)] ? $::env(SPARE_PORT_REACH) : "" }]
  set groups [expr { [info exists ::env(SPARE_PORT_CELLS)] ? $::env(SPARE_PORT_CELLS) : "" }]
  if { [llength $taps] == 0 || ![string is double -strict $port_reach] || [llength $groups] == 0 || [llength $groups] % 2 } {
    item port 0 "[llength $taps] buffers on $port_pins pins of $::env(SPARE_PORT), SPARE_PORT_REACH '$port_reach', SPARE_PORT_CELLS '$groups'"
  } else {
    set limit [expr { $port_reach * [$block getDbUnitsPerMicron] }]
    set short 0
    set counts_text {}
    foreach {masters minimum} $groups {
      set near 0
      dict for {island contents} $members {
        dict for {role inst} $contents {
          if { [[$inst getMaster] getName] ni [split $masters |] || [dict get $used [$inst getName]] } {
            continue
          }
          lassign [centre $inst] x y
          foreach tap $taps {
            if { hypot([lindex $tap 0] - $x, [lindex $tap 1] - $y) <= $limit } {
              incr near
              break
            }
          }
        }
      }
      if { ![string is integer -strict $minimum] || $near < $minimum } {
        incr short
      }
      lappend counts_text "$near $masters (at least $minimum)"
    }
    item port [expr { $short == 0 }] "free within $port_reach um of the [llength $taps] buffers on\
      $port_pins pins of the register port: [join $counts_text {, }]"
  }
}

# Gates and ties stay dont_touch while tied off, so that no optimisation
# takes them. A used one may be released.
set loose {}
dict for {island contents} $members {
  dict for {role inst} $contents {
    if { [string match ff* $role] || $role == "diode" || [dict get $used [$inst getName]] } {
      continue
    }
    if { ![$inst isDoNotTouch] } {
      lappend loose [$inst getName]
    }
    if { [[$inst getMaster] getName] in $tie_masters } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [[$iterm getMTerm] getIoType] == "OUTPUT" && $net != "NULL" && ![$net isDoNotTouch] } {
          lappend loose "net [$net getName]"
        }
      }
    }
  }
}
item dont_touch [expr { [llength $loose] == 0 }] \
  "[llength $loose] tied spare gates, ties or tie nets without dont_touch [join [lrange $loose 0 4] {, }]"

# masters that the rule revision bans
set banned {}
dict for {master_name count} $counts {
  if { $master_name in $banned_cells } {
    lappend banned "$master_name ($count)"
  }
}
item banned_cells [expr { [llength $banned_cells] > 0 && [llength $banned] == 0 }] \
  [expr { [llength $banned_cells] == 0 ? "no BANNED_CELLS list read from $kit_script" : \
    "[llength $banned] banned masters among the spares, of [llength $banned_cells] in eco/revise_kit.py [join $banned {, }]" }]

# island table
if { [info exists ::env(SPARE_TABLE)] } {
  set lines [list ".. generated by scripts/spares.tcl from $design" "" ".. list-table:: Spare islands" \
    "   :header-rows: 1" ""]
  set header {Island "X (um)" "Y (um)" Clock "Free flops" "Free mux2" "Free NAND2" "Free others" Used}
  foreach row [concat [list $header] $table_rows] {
    lappend lines "   * - [lindex $row 0]"
    foreach field [lrange $row 1 end] {
      lappend lines "     - $field"
    }
  }
  if { [catch { set channel [open $::env(SPARE_TABLE) w]; puts $channel [join $lines \n]; close $channel } message] } {
    item table 0 "$::env(SPARE_TABLE) not written: $message"
  } else {
    item table 1 "[llength $table_rows] islands written to $::env(SPARE_TABLE)"
  }
}

finish
