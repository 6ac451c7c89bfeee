# usage: CHECK_DESIGN=placed.odb BAD_DEF=out.def openroad -exit tests/cases/floorplan_bus_shifted.tcl
# A copy of the placed design with bit 0 of fsw_in and fsw_out moved one
# Metal4 track west, off the bus pitch, which the floorplan check must refuse.

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set track [[[[ord::get_db] getTech] findLayer Metal4] getPitch]

foreach port {fsw_in[0] fsw_out[0]} {
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set corners [list [expr { [$box xMin] - $track }] [$box yMin] [expr { [$box xMax] - $track }] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer {*}$corners
}

write_def $::env(BAD_DEF)
