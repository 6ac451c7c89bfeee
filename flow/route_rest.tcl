# The route stage from its repair passes on, sourced by flow/route.tcl and
# flow/route_resume.tcl with the design routed globally, $summary open, and
# first_pass and resumed set.

# Repair on global-route parasitics and reroute what moved. The antenna
# jumpers of the first pass cost setup time, so timing is repaired again.
# Buffer removal is left out because it merged loads past the fanout limit,
# and the hold margin covers the step from these parasitics to extraction.
#
# The incremental reroute can stop on overflow where repair has crowded a
# region (run r14: cup_top's first pass, beside the line-store macros), and
# the session's parasitics then stay inconsistent (EST-0104 at the next
# repair, run r15). The stage then saves the database and goes on in a new
# session (flow/route_resume.tcl), which routes the whole design globally
# again, with the extra iterations that remove overflow, and still stops if
# overflow is left; it takes up the same pass after its reroute.
for { set pass $first_pass } { $pass < 2 } { incr pass } {
  if { $resumed } {
    set resumed 0
  } else {
    repair_design
    repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin 0.1 -verbose
    global_route -start_incremental
    detailed_placement
    if { [catch { global_route -end_incremental -congestion_report_file $reports/8_route_congestion_repair.rpt } message] } {
      puts "route: incremental global route of pass $pass stopped ($message); going on from a full global route in a new session"
      write_db $::env(BUILD_DIR)/8_route_resume.odb
      close $summary
      exec env ROUTE_RESUME_PASS=$pass openroad -no_init -no_splash -exit \
        [file dirname [info script]]/route_resume.tcl >@ stdout 2>@ stderr
      exit
    }
  }
  if { $pass == 0 } {
    repair_antennas [$diode_master getName] -iterations 5 -ratio_margin 30
    check_placement -verbose
  }
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
lassign [timing_summary $summary "global route, after repair"] setup hold
close $summary
write_db $::env(BUILD_DIR)/8_route_global.odb

# The repair stage repairs hold again on extracted parasitics, with a second
# round where it stays under half its margin, so a hold miss of up to 0.15 ns
# goes on to the detailed route. cup_top_s stopped here in run r20 at
# -0.126 ns, on linestore.store[5]'s B_DIN, where the pass's hold repair ended
# short of its margin.
if { $setup < -0.2 || $hold < -0.15 } {
  error "route: setup WNS $setup ns and hold WNS $hold ns at global route; not worth a detailed route"
}

# detailed route
detailed_route -output_drc $reports/8_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

antenna_rounds $diode_master $reports/8_route_drc.rpt $reports/8_route_antenna.rpt
set antenna_report $reports/8_route_antenna.rpt

# plain fill, no decap
filler_placement $fill_masters
global_connect
check_placement -verbose

# checks
set markers 0
if { [file exists $reports/8_route_drc.rpt] } {
  set file [open $reports/8_route_drc.rpt]
  foreach line [split [read $file] \n] {
    if { [string match "violation type:*" $line] } {
      incr markers
    }
  }
  close $file
}
set antennas [check_antennas -report_file $antenna_report]
set summary [open $reports/8_route_checks.txt w]
puts $summary "router DRC markers $markers"
puts $summary "antenna violations $antennas"
puts $summary "diodes at macro pins $diodes"
close $summary
puts "route: $markers DRC markers, $antennas antenna violations"
report_design_area

write_db $::env(BUILD_DIR)/8_route.odb
