# usage: CHECK_DESIGN=placed.odb BAD_DEF=out.def openroad -exit tests/cases/floorplan_plain_flop.tcl
# A copy of the placed design in which one spare flop has lost its spare_
# name, so that it counts as a plain flop outside the scan family.

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

set renamed ""
foreach inst [$block getInsts] {
  if { [string match spare_*_ff0 [$inst getName]] } {
    set renamed [$inst getName]
    $inst rename plain_flop
    break
  }
}
if { $renamed == "" } {
  error "the placed design has no spare flop"
}
puts "renamed $renamed to plain_flop"

write_def $::env(BAD_DEF)
