# openroad -exit scripts/check_banned.tcl, with CHECK_DESIGN naming a database
set banned {
  sg13g2_dfrbp_1
  sg13g2_dfrbpq_1
  sg13g2_sdfrbp_1
  sg13g2_sdfrbpq_1
  sg13g2_sdfbbp_1
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1
}

proc give_up { text } {
  puts "FAIL banned_cells: $text"
  exit 1
}

if { ![info exists ::env(CHECK_DESIGN)] || $::env(CHECK_DESIGN) == "" } {
  give_up "CHECK_DESIGN names no database"
}
if { ![file readable $::env(CHECK_DESIGN)] } {
  give_up "no readable database at $::env(CHECK_DESIGN)"
}
if { [catch { read_db $::env(CHECK_DESIGN) } message] } {
  give_up "$::env(CHECK_DESIGN) could not be read: $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  give_up "$::env(CHECK_DESIGN) holds no block"
}

set instances 0
set found {}
foreach inst [$block getInsts] {
  incr instances
  set master [[$inst getMaster] getName]
  if { [lsearch -exact $banned $master] >= 0 } {
    lappend found [list [string map {\\ {}} [$inst getName]] $master]
  }
}
if { $instances == 0 } {
  give_up "$::env(CHECK_DESIGN) has no instances"
}

foreach entry [lsort -index 0 $found] {
  puts "banned [lindex $entry 0] [lindex $entry 1]"
}

set counts {}
foreach entry $found {
  dict incr counts [lindex $entry 1]
}
foreach master $banned {
  if { [dict exists $counts $master] } {
    puts [format "%-22s %6d" $master [dict get $counts $master]]
  }
}

if { [llength $found] > 0 } {
  set masters [lsort [dict keys $counts]]
  puts "FAIL banned_cells: [llength $found] of $instances instances use a banned cell ([join $masters {, }])"
  exit 1
}
puts "pass banned_cells: none of $instances instances uses a banned cell"
