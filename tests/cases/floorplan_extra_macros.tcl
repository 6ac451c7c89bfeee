# usage: CHECK_FLOORPLAN=2_floorplan.odb BAD_DB=out.odb openroad -exit tests/cases/floorplan_extra_macros.tcl
# A copy of the floorplan with two more frame-store macros, unplaced, which
# raises the starting utilisation above the floorplan check's limit.

read_db $::env(CHECK_FLOORPLAN)
set block [ord::get_db_block]

set master ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set master [$inst getMaster]
  }
}
if { $master == "" } {
  error "the floorplan has no macro"
}
foreach name {extra_store0 extra_store1} {
  odb::dbInst_create $block $master $name
}
write_db $::env(BAD_DB)
