# writes a copy of CHECK_DESIGN with one delay cell added, to BAD_DB
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set inst [odb::dbInst_create $block $master bad_delay_cell]
set core [$block getCoreArea]
$inst setLocation [$core xMin] [$core yMin]
$inst setPlacementStatus PLACED
write_db $::env(BAD_DB)
