# Each net that breaks a slew or capacitance limit after the metal-only route
# takes the free spare buf_4 nearest its driver, which drives all its loads.

read_db $::env(FIX_ROUTED)
set block [ord::get_db_block]

set nets {}
set channel [open $::env(FIX_REPORT)]
foreach line [split [read $channel] \n] {
  if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match inst_name pin_name] } {
    continue
  }
  # the report prints names without the database's escapes
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if { $inst == "NULL" } {
    error "fix_buffers: no instance $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if { $net != "NULL" && $net ni $nets } {
    lappend nets $net
  }
}
close $channel
if { [llength $nets] == 0 } {
  error "fix_buffers: no violation read from $::env(FIX_REPORT)"
}

# free spare buffers, their input still on a tie net
set buffers {}
foreach inst [$block getInsts] {
  if { [string match spare_*_buf [$inst getName]] && [[$inst findITerm X] getNet] == "NULL" } {
    lappend buffers $inst
  }
}

set listed {}
set index 0
foreach net $nets {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    error "fix_buffers: [$net getName] has no cell driver"
  }
  lassign [[$driver getInst] getLocation] x y
  set best ""
  foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    set gap [expr { hypot($bx - $x, $by - $y) }]
    if { $best == "" || $gap < $best_gap } {
      set best $buffer
      set best_gap $gap
    }
  }
  if { $best == "" } {
    error "fix_buffers: no free spare buf_4 left for [$net getName]"
  }
  set buffers [lsearch -all -inline -exact -not $buffers $best]

  set input [$best findITerm A]
  set tie [$input getNet]
  $best setDoNotTouch 0
  set protected [$tie isDoNotTouch]
  $tie setDoNotTouch 0
  $input disconnect
  $tie setDoNotTouch $protected
  $input connect $net
  set output [odb::dbNet_create $block revb.buffer_$index]
  [$best findITerm X] connect $output
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $best } {
      $iterm disconnect
      $iterm connect $output
    }
  }
  lappend listed [$net getName] [$output getName] [$tie getName]
  puts [format "fix_buffers: %s behind %s, %.1f um from its driver %s" [$net getName] [$best getName] \
    [expr { $best_gap / [$block getDbUnitsPerMicron] }] [[$driver getInst] getName]]
  incr index
}

set channel [open $::env(FIX_BUFFER_NETS) w]
foreach name [lsort -unique $listed] {
  puts $channel $name
}
close $channel
write_db $::env(FIX_OUT)
