# usage: CHECK_DESIGN=placed.odb BAD_DEF=out.def openroad -exit tests/cases/floorplan_outline_moved.tcl
# A copy of the placed design whose die is one site wider on the east, which
# the floorplan check must refuse as a moved outline.

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set die [$block getDieArea]
set site_width 480

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr { [$die xMax] + $site_width }] [$die yMax]]
write_def $::env(BAD_DEF)
