# The route stage's new session after an incremental global route that
# stopped on overflow (flow/route_rest.tcl). It reads the database saved
# there, routes the whole design globally again, and stops if overflow is
# left, as the stage's first global route does; it then takes up the pass
# named by ROUTE_RESUME_PASS after its reroute.
source [file dirname [info script]]/common.tcl
set ::stage route
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/8_route_resume.odb

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD_DIR)/reports
set diode_master [$db findMaster sg13g2_antennanp]
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

routing_setup

# the diodes that flow/route.tcl put at the macro pins
set diodes 0
foreach inst [$block getInsts] {
  if { [string match macro_antenna_* [$inst getName]] } {
    incr diodes
  }
}

# No parasitics are estimated before the pass is taken up: an estimate here
# would record the antenna repair's changes, and the next repair would stop
# on them (EST-0104), as it does not after an incremental reroute.
global_route -congestion_report_file $reports/8_route_congestion_resume.rpt -verbose
set summary [open $reports/8_route_timing.txt a]
puts $summary "\nglobal route again in a new session; pass $::env(ROUTE_RESUME_PASS) taken up after its reroute"

set first_pass $::env(ROUTE_RESUME_PASS)
set resumed 1
source [file dirname [info script]]/route_rest.tcl
