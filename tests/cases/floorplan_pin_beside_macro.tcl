# usage: CHECK_DESIGN=placed.odb BAD_DEF=out.def openroad -exit tests/cases/floorplan_pin_beside_macro.tcl
# A copy of the placed design with cur_tdata[0] moved along the west edge to
# the height of C1's centre, out of band A, which the floorplan check must
# refuse as a pin beside a macro.

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

set macro ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {store\\?\[1\\?\]} [$inst getName]] } {
    set macro $inst
  }
}
if { $macro == "" } {
  error "the placed design has no macro C1"
}
set center [expr { ([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2 }]

set bpin [lindex [[$block findBTerm {cur_tdata[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set half [expr { ([$box yMax] - [$box yMin]) / 2 }]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 [expr { $center - $half }] $x1 [expr { $center + $half }]
puts [format "moved cur_tdata\[0\] to y %.2f" [expr { double($center) / [$block getDbUnitsPerMicron] }]]

write_def $::env(BAD_DEF)
