source [file dirname [info script]]/common.tcl
load_stage $::env(BUILD_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $enable_net
}

# Every flop is swapped for the scan flop in odb, keeping its name, region and
# group, because scan_replace crashes on this kit once a power grid exists.
# SCD stays open until the chains are stitched after placement.
set swapped 0
set masters {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if { $master == $scan_master || [$master isBlock] } {
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [$mterm getName]
    if { [$scan_master findMTerm $pin] == "NULL" } {
      error "scan: [$inst getName] ([$master getName]) uses pin $pin, which $::env(SCAN_FLOP) lacks"
    }
    dict set connections $pin [$iterm getNet]
  }

  set name [$inst getName]
  set region [$inst getRegion]
  set group [$inst getGroup]
  dict incr masters [$master getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  if { $region != "NULL" } {
    $region addInst $inst
  }
  if { $group != "NULL" } {
    $group addInst $inst
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  incr swapped
}

dict for {name count} $masters {
  puts "scan: $count $name"
}
puts "scan: $swapped flops swapped to $::env(SCAN_FLOP)"

set plain 0
foreach cell [all_registers -cells -edge_triggered] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if { $master != $scan_master && ![$master isBlock] } {
    incr plain
  }
}
if { $swapped == 0 || $plain != 0 } {
  error "scan: $swapped flops swapped, $plain flops without scan"
}

report_design_area
write_db $::env(BUILD_DIR)/3_scan.odb
