# island contents, row by row: name and master; ties follow in the last row
set spare_rows {
  {ff0 sg13g2_dfrbpq_2 mux0 sg13g2_mux2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv0 sg13g2_inv_1}
  {ff1 sg13g2_dfrbpq_2 mux1 sg13g2_mux2_1 inv1 sg13g2_inv_1 aoi sg13g2_a21oi_1}
  {xnor sg13g2_xnor2_1 oai sg13g2_o21ai_1 buf sg13g2_buf_4 diode sg13g2_antennanp}
}

# One island from (x0, y0) up, its flops on clock_net. Returns the gates,
# ties and tie nets, which become dont_touch once the supplies are connected.
proc spare_island { island x0 y0 clock_net } {
  global spare_rows spare_count
  set block [ord::get_db_block]
  set tie_low [[ord::get_db] findMaster sg13g2_tielo]
  set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set protected {}

  set low_pins {}
  set high_pins {}
  set y $y0
  foreach row $spare_rows {
    set x $x0
    foreach {name master_name} $row {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${island}_$name]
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
      set tie [odb::dbInst_create $block $master $name]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr x [$master getWidth]
      incr spare_count
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [expr { $kind == "lo" ? "L_LO" : "L_HI" }]] connect $net
      foreach iterm [lrange $pins $first [expr { $first + 7 }]] {
        $iterm connect $net
      }
      lappend protected $tie $net
    }
  }
  return $protected
}
