# Each net that breaks the antenna rule after the metal-only route takes the
# free spare diode nearest its gate at fault, to be routed again with it.

read_db $::env(FIX_ROUTED)
set block [ord::get_db_block]

set report $::env(FIX_DIODE_REPORT)
set count [check_antennas -report_file $report]
set gates [dict create]
set net_name ""
set channel [open $report]
foreach line [split [read $channel] \n] {
  if { [regexp {^Net: (\S+)} $line match net_name] } {

    continue
  }
  if { $net_name != "" && ![dict exists $gates $net_name] \
         && [regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line match inst_name pin_name] } {
    dict set gates $net_name [[$block findInst $inst_name] findITerm $pin_name]
  }
}
close $channel
if { [dict size $gates] != $count } {
  error "fix_diodes: $count antenna violations, [dict size $gates] nets read from $report"
}

# free spare diodes
set diodes {}
foreach inst [$block getInsts] {
  if { [string match spare_*_diode [$inst getName]] && [[$inst findITerm A] getNet] == "NULL" } {
    lappend diodes $inst
  }
}

set listed {}
dict for {name gate} $gates {
  lassign [$gate getAvgXY] found x y
  set best ""
  foreach diode $diodes {
    lassign [$diode getLocation] dx dy
    set gap [expr { hypot($dx - $x, $dy - $y) }]
    if { $best == "" || $gap < $best_gap } {
      set best $diode
      set best_gap $gap
    }
  }
  if { $best == "" } {
    error "fix_diodes: no free spare diode left for $name"
  }
  set diodes [lsearch -all -inline -exact -not $diodes $best]
  $best setDoNotTouch 0
  [$best findITerm A] connect [$block findNet $name]
  lappend listed $name
  puts [format "fix_diodes: %s takes %s, %.1f um from %s/%s" $name [$best getName] \
    [expr { $best_gap / [$block getDbUnitsPerMicron] }] [[$gate getInst] getName] [[$gate getMTerm] getName]]
}

set channel [open $::env(FIX_DIODE_NETS) w]
foreach name $listed {
  puts $channel $name
}
close $channel
write_db $::env(FIX_OUT)
