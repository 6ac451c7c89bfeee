set spare_block [ord::get_db_block]
set spare_core [$spare_block getCoreArea]
set spare_pitch [dbu $::env(SPARE_PITCH)]

# island contents, row by row: name and master; ties follow in the last row
set spare_rows {
  {ff0 sg13g2_dfrbpq_2 mux0 sg13g2_mux2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv0 sg13g2_inv_1}
  {ff1 sg13g2_dfrbpq_2 mux1 sg13g2_mux2_1 inv1 sg13g2_inv_1 aoi sg13g2_a21oi_1}
  {xnor sg13g2_xnor2_1 oai sg13g2_o21ai_1 buf sg13g2_buf_4 diode sg13g2_antennanp}
}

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
while { 1 } {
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
  lassign $best x y
  lappend anchors [lrange $best 2 3]

  # the farthest cell from every island so far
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
  if { $farthest_distance <= $reach } {
    break
  }
  set target [lindex $cells $farthest]
}

# islands named by their place on a grid of SPARE_PITCH
set named {}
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
}
set anchors $named

# islands beside the register file clock their flops from clk_reg: the
# SPARE_REG_ISLANDS anchors nearest the centre of the clk_reg registers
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
set reg_islands [lmap entry [lrange [lsort -real -index 0 $by_distance] 0 $::env(SPARE_REG_ISLANDS)-1] { lindex $entry 1 }]

# cells, ties and clocks
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set spare_count 0
set protected {}
dict for {island location} $anchors {
  lassign $location x0 y0
  set clock [expr { $island in $reg_islands ? "clk_reg" : "clk_video" }]
  set clock_net [$spare_block findNet $clock]
  if { $clock_net == "NULL" } {
    error "spares: no net $clock"
  }

  set low_pins {}
  set high_pins {}
  set y $y0
  foreach row $spare_rows {
    set x $x0
    foreach {name master_name} $row {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $spare_block $master ${island}_$name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      incr spare_count
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT" } {
          continue
        }
        set pin [$mterm getName]
        if { [string match ff* $name] && $pin == "CLK" } {
          $iterm connect $clock_net
        } elseif { [string match ff* $name] && $pin == "RESET_B" } {
          lappend high_pins $iterm
        } elseif { $name != "diode" } {
          lappend low_pins $iterm
        }
      }
      if { ![string match ff* $name] && $name != "diode" } {
        lappend protected $inst
      }
    }
    incr y $row_height
  }
  incr y -$row_height

  # ties of at most eight loads each, the library's fanout limit
  foreach {kind master pins} [list lo $tie_low $low_pins hi $tie_high $high_pins] {
    for { set first 0 } { $first < [llength $pins] } { incr first 8 } {
      set name "${island}_$kind[expr { $first / 8 }]"
      set tie [odb::dbInst_create $spare_block $master $name]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr x [$master getWidth]
      incr spare_count
      set net [odb::dbNet_create $spare_block ${name}_net]
      [$tie findITerm [expr { $kind == "lo" ? "L_LO" : "L_HI" }]] connect $net
      foreach iterm [lrange $pins $first [expr { $first + 7 }]] {
        $iterm connect $net
      }
      lappend protected $tie $net
    }
  }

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
