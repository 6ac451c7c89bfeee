# usage: CHECK_DESIGN=placed.odb BAD_DEF=out.def openroad -exit tests/cases/floorplan_die_widened.tcl
# A copy of the placed design whose die is four sites wider on the east, so
# that its height is no longer the whole number of rows nearest to 1.3 times
# its width, which the floorplan check must refuse as a wrong aspect ratio.

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr { [$die xMax] + 4 * $site_width }] [$die yMax]]
write_def $::env(BAD_DEF)
