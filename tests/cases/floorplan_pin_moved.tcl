# usage: CHECK_DESIGN=placed.odb BAD_DEF=out.def openroad -exit tests/cases/floorplan_pin_moved.tcl
# A copy of the placed design with cur_tvalid moved from the west edge to the
# east edge at the same height, which the floorplan check must refuse.

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set die [$block getDieArea]

set bpin [lindex [[$block findBTerm cur_tvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr { [$box xMax] - [$box xMin] }]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr { [$die xMax] - $width }] $y0 [$die xMax] $y1

write_def $::env(BAD_DEF)
