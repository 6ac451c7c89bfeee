source [file dirname [info script]]/common.tcl
load_stage $::env(BUILD_DIR)/3_scan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails, Metal5 across, TopMetal1 up as the block pins
set metal5_width $::env(GRID_METAL5_WIDTH)
set metal5_pitch $::env(GRID_METAL5_PITCH)
set topmetal1_width $::env(GRID_TOPMETAL1_WIDTH)
set topmetal1_pitch $::env(GRID_TOPMETAL1_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(GRID_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr { $metal5_pitch / 2 - $metal5_width }] -offset [expr { $metal5_pitch / 4 }]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -spacing [expr { $topmetal1_pitch / 2 - $topmetal1_width }] -offset [expr { $topmetal1_pitch / 4 }] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macros: their Metal4 supply pins meet the Metal5 stripes
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $macro_masters]
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

write_db $::env(BUILD_DIR)/4_pdn.odb
