set spare_block [ord::get_db_block]
set spare_core [$spare_block getCoreArea]
set spare_pitch [dbu $::env(SPARE_PITCH)]

source [file dirname [info script]]/spare_island.tcl

# anchors, farthest first: each next island goes to the cell farthest from
# every island so far, until no cell is further than SPARE_REACH from one.
# Bus stage cells count for the reach but take no island.
set cells {}
set candidate {}
foreach inst [$spare_block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
                  [$box xMin] [$box yMin]]
  lappend candidate [expr { [$inst getRegion] == "NULL" }]
}

set sum_x 0
set sum_y 0
foreach cell $cells {
  incr sum_x [lindex $cell 0]
  incr sum_y [lindex $cell 1]
}
set target [list [expr { $sum_x / [llength $cells] }] [expr { $sum_y / [llength $cells] }]]
set reach [dbu $::env(SPARE_REACH)]
set distances [lrepeat [llength $cells] 1e18]
set anchors {}
set farthest_distance 1e18

# an island at (x, y): each cell's distance to the nearest island so far,
# and the farthest cell
proc cover { x y } {
  global cells distances farthest farthest_distance
  set farthest -1
  set farthest_distance 0
  set index 0
  foreach cell $cells previous $distances {
    set distance [expr { min($previous, hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y)) }]
    lset distances $index $distance
    if { $distance > $farthest_distance } {
      set farthest $index
      set farthest_distance $distance
    }
    incr index
  }
}

# Islands at the register port go first, as many as the minimum of
# SPARE_PORT_CELLS within SPARE_PORT_REACH of the port's buffers needs. They
# are anchored on the cells nearest those buffers, at least an island's
# width (30 um) apart, and the other islands cover the rest.
set port_count 0
if { [info exists ::env(SPARE_PORT)] } {
  set taps {}
  foreach bterm [$spare_block getBTerms] {
    set matched 0
    foreach pattern $::env(SPARE_PORT) {
      if { [string match $pattern [$bterm getName]] } {
        set matched 1
      }
    }
    if { !$matched || [$bterm getNet] == "NULL" } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        set box [[$iterm getInst] getBBox]
        lappend taps [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
  if { [llength $taps] == 0 } {
    error "spares: no port buffer on $::env(SPARE_PORT)"
  }

  foreach {masters minimum} $::env(SPARE_PORT_CELLS) {
    set each 0
    foreach row $spare_rows {
      foreach {name master_name} $row {
        if { $master_name in [split $masters |] } {
          incr each
        }
      }
    }
    if { $each == 0 } {
      error "spares: an island holds no $masters"
    }
    set port_count [expr { max($port_count, ($minimum + $each - 1) / $each) }]
  }

  set by_tap {}
  foreach cell $cells usable $candidate {
    if { $usable } {
      set near 1e18
      foreach {tap_x tap_y} $taps {
        set near [expr { min($near, hypot([lindex $cell 0] - $tap_x, [lindex $cell 1] - $tap_y)) }]
      }
      lappend by_tap [list $near $cell]
    }
  }
  set spacing [dbu 30]
  set port_cells {}
  foreach entry [lsort -real -index 0 $by_tap] {
    set cell [lindex $entry 1]
    set apart 1
    foreach other $port_cells {
      if { hypot([lindex $cell 0] - [lindex $other 0], [lindex $cell 1] - [lindex $other 1]) < $spacing } {
        set apart 0
      }
    }
    if { $apart } {
      lappend port_cells $cell
      lappend anchors [lrange $cell 2 3]
      cover {*}[lrange $cell 0 1]
    }
    if { [llength $port_cells] == $port_count } {
      break
    }
  }
  set target [lindex $cells $farthest]
}

while { $farthest_distance > $reach } {
  # the candidate cell nearest the target
  lassign $target target_x target_y
  set best ""
  set best_distance 0
  foreach cell $cells usable $candidate {
    set distance [expr { hypot([lindex $cell 0] - $target_x, [lindex $cell 1] - $target_y) }]
    if { $usable && ($best == "" || $distance < $best_distance) } {
      set best $cell
      set best_distance $distance
    }
  }
  lappend anchors [lrange $best 2 3]
  cover {*}[lrange $best 0 1]
  set target [lindex $cells $farthest]
}

# islands named by their place on a grid of SPARE_PITCH
set named {}
set port_islands {}
foreach anchor $anchors {
  lassign $anchor x y
  set x [expr { min(max($x, [$spare_core xMin]), [$spare_core xMax] - [dbu 30]) }]
  set y [expr { min(max($y, [$spare_core yMin]), [$spare_core yMax] - [dbu 12]) }]
  set name [format "spare_x%d_y%d" [expr { ($x - [$spare_core xMin]) / $spare_pitch }] \
              [expr { ($y - [$spare_core yMin]) / $spare_pitch }]]
  set suffix ""
  while { [dict exists $named $name$suffix] } {
    set suffix [expr { $suffix == "" ? "b" : [format %c [expr { [scan $suffix %c] + 1 }]] }]
  }
  dict set named $name$suffix [list $x $y]
  if { [dict size $named] <= $port_count } {
    lappend port_islands $name$suffix
  }
}
set anchors $named

# islands beside the register file clock their flops from clk_reg: those at
# the port and the SPARE_REG_ISLANDS anchors nearest the centre of the
# clk_reg registers
set sum_x 0
set sum_y 0
set count 0
foreach cell [all_registers -cells -clock clk_reg -edge_triggered] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  incr count
}
if { $count == 0 } {
  error "spares: no clk_reg register found"
}
set reg_x [expr { $sum_x / $count }]
set reg_y [expr { $sum_y / $count }]
set by_distance {}
dict for {island location} $anchors {
  lassign $location x y
  lappend by_distance [list [expr { hypot($x - $reg_x, $y - $reg_y) }] $island]
}
set reg_islands $port_islands
foreach entry [lrange [lsort -real -index 0 $by_distance] 0 $::env(SPARE_REG_ISLANDS)-1] {
  if { [lindex $entry 1] ni $reg_islands } {
    lappend reg_islands [lindex $entry 1]
  }
}

# cells, ties and clocks
set spare_count 0
set protected {}
dict for {island location} $anchors {
  set clock [expr { $island in $reg_islands ? "clk_reg" : "clk_video" }]
  set clock_net [$spare_block findNet $clock]
  if { $clock_net == "NULL" } {
    error "spares: no net $clock"
  }
  lappend protected {*}[spare_island $island {*}$location $clock_net]
}

# Gates and ties become dont_touch only once connected, supplies included,
# since a dont_touch cell takes no new connection. Flops stay free for the
# tree builder.
connect_supplies
foreach object $protected {
  $object setDoNotTouch 1
}
puts "place: [dict size $anchors] spare islands of $spare_count cells,\
  [llength $reg_islands] of them on clk_reg ([join $reg_islands {, }])"
if { $port_count > 0 } {
  puts "place: [join $port_islands {, }] at the register port"
}
