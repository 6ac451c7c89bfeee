# usage: CHECK_DESIGN=design.odb BAD_DB=out.odb openroad -no_init -no_splash -exit tests/cases/spares_bad.tcl
# A copy of the design in which the four islands nearest the core centre have
# lost their flops, mux2 and NAND2, which leaves a hole in the spare coverage.

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]

set islands {}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_x[0-9]+_y[0-9]+[a-z]*)_ff0$} [$inst getName] match island] } {
    set box [$inst getBBox]
    lappend islands [list [expr { hypot([$box xMin] - $centre_x, [$box yMin] - $centre_y) }] $island]
  }
}
if { [llength $islands] < 4 } {
  error "the design has [llength $islands] spare islands, four are needed"
}
set removed [lmap entry [lrange [lsort -real -index 0 $islands] 0 3] { lindex $entry 1 }]

# dont_touch forbids the removal, so it is lifted for it and put back on the
# tie nets after
foreach island $removed {
  foreach role {ff0 ff1 mux0 mux1 nand} {
    set inst [$block findInst ${island}_$role]
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] isDoNotTouch] } {
        lappend nets [$iterm getNet]
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $nets {
      $net setDoNotTouch 1
    }
  }
}
puts "removed the flops, mux2 and NAND2 of [join $removed {, }]"

write_db $::env(BAD_DB)
