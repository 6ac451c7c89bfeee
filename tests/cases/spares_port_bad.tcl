# usage: CHECK_DESIGN=design.odb BAD_DB=out.odb openroad -no_init -no_splash -exit tests/cases/spares_port_bad.tcl
# with SPARE_PORT and SPARE_PORT_REACH of the level in the environment
# A copy of the design without the spare NOR2 cells near the register port:
# every one within SPARE_PORT_REACH of a buffer on the port's pins is removed,
# and those further away stay.

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set limit [expr { $::env(SPARE_PORT_REACH) * [$block getDbUnitsPerMicron] }]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set buffers {}
foreach pattern $::env(SPARE_PORT) {
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getNet] != "NULL" } {
      foreach iterm [[$bterm getNet] getITerms] {
        if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
          lappend buffers [centre [$iterm getInst]]
        }
      }
    }
  }
}
if { [llength $buffers] == 0 } {
  error "no buffer on the pins of $::env(SPARE_PORT)"
}

set removed {}
set kept 0
foreach inst [$block getInsts] {
  if { ![string match spare_*_nor [$inst getName]] } {
    continue
  }
  lassign [centre $inst] x y
  set near 0
  foreach buffer $buffers {
    if { hypot([lindex $buffer 0] - $x, [lindex $buffer 1] - $y) <= $limit } {
      set near 1
    }
  }
  if { !$near } {
    incr kept
    continue
  }

  # dont_touch forbids the removal, so it is lifted for it and put back on
  # the tie nets after
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] isDoNotTouch] } {
      lappend nets [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
    }
  }
  lappend removed [$inst getName]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net $nets {
    $net setDoNotTouch 1
  }
}
if { [llength $removed] == 0 || $kept == 0 } {
  error "[llength $removed] spare NOR2 near the register port and $kept further away; the case needs both"
}
puts "removed [join $removed {, }], kept $kept spare NOR2 further away"

write_db $::env(BAD_DB)
