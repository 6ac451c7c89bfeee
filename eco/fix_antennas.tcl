# Antenna repair of the metal-only change, by a fixed order of remedies for
# each gate over the ratio (revision B's specification, metal-only change):
#   1. a free spare diode within ANTENNA_REACH of the gate, or else that of
#      the gate's own island, joins the net;
#   2. else, where two routing layers or more lie above the highest layer at
#      fault, the net is routed again with its bottom layer one above it, so
#      that the gate sees only its via stack there (a range of one layer
#      gives the router no second direction, and it refuses it);
#   3. else, for a net already raised or with too few layers above, a free
#      spare buf_4 within ANTENNA_REACH of the gate, or else that of its own
#      island, takes the gates within ANTENNA_REACH of it onto a net of its
#      own.
# A gate that none of these mends is listed, and the stage gate fails on it.

set reach_um [expr { [info exists ::env(ANTENNA_REACH)] ? $::env(ANTENNA_REACH) : 30 }]

proc fail { message } {
  puts "FAIL fix_antennas: $message"
  exit 1
}

foreach name {FIX_ROUTED FIX_OUT FIX_ANTENNA_NETS FIX_RAISED FIX_ANTENNA_LOG FIX_ROUND} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
read_db $::env(FIX_ROUTED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set reach [expr { round($reach_um * $micron) }]

# gates at fault, with the layer and cumulative ratio of each
set report $::env(FIX_ROUTED).antenna.rpt
set count [check_antennas -report_file $report]
set faults [dict create]
set net_name ""
set pin_name ""
set layer ""
set ratio ""
set channel [open $report]
foreach line [split [read $channel] \n] {
  if { [regexp {^Net:\s+(\S+)} $line match net_name] } {
    set pin_name ""
  } elseif { [regexp {^\s*Pin:\s+(\S+)} $line match pin_name] } {
    set layer ""
  } elseif { [regexp {^\s*Layer:\s+(\S+)} $line match layer] } {
    set ratio ""
  } elseif { [regexp {ratio:\s+([0-9.]+)} $line match value] && ![string match *Required* $line] } {
    set ratio $value
  } elseif { [string match *VIOLATED* $line] } {
    if { $net_name == "" || $pin_name == "" || $layer == "" || $ratio == "" } {
      fail "unparsed violation in $report: $line"
    }
    dict set faults $net_name $pin_name $layer $ratio
  }
}
close $channel
if { [dict size $faults] != $count } {
  fail "check_antennas gives $count nets, $report lists [dict size $faults]"
}

# nets raised in earlier rounds, with their bottom layer
set raised [dict create]
if { [file exists $::env(FIX_RAISED)] } {
  set channel [open $::env(FIX_RAISED)]
  foreach line [split [read $channel] \n] {
    if { [llength $line] == 2 } {
      dict set raised {*}$line
    }
  }
  close $channel
}

proc free_spares { suffix pin } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match spare_*_$suffix [$inst getName]] && [[$inst findITerm $pin] getNet] == "NULL" } {
      lappend found $inst
    }
  }
  return $found
}
set diodes [free_spares diode A]
set buffers [free_spares buf X]

proc gap { iterm inst } {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
  return [expr { abs($cx - $x) + abs($cy - $y) }]
}

proc nearest { iterm candidates } {
  set best ""
  set best_gap 0
  foreach inst $candidates {
    set distance [gap $iterm $inst]
    if { $best == "" || $distance < $best_gap } {
      set best $inst
      set best_gap $distance
    }
  }
  return [list $best $best_gap]
}

# The nearest candidate within reach, or else the free spare of that kind in
# the gate's own island, which is there for the island's cells however far
# the island spreads. A gate of the base has no island, so it takes the
# nearest free diode at any distance, and the next round's check judges it.
# An empty name where none is free.
proc reachable { iterm candidates suffix } {
  lassign [nearest $iterm $candidates] best distance
  if { $best != "" && $distance <= $::reach } {
    return [list $best $distance]
  }
  if { [regexp {^(spare_.+)_[a-z]+[0-9]*$} [[$iterm getInst] getName] match island] } {
    set own [$::block findInst ${island}_$suffix]
    if { $own != "NULL" && $own in $candidates } {
      return [list $own [gap $iterm $own]]
    }
  } elseif { $suffix == "diode" && $best != "" } {
    return [list $best $distance]
  }
  return [list "" 0]
}

# whether the diode of a spare's island is still free
proc island_diode_free { inst } {
  if { ![regexp {^(spare_.+)_[a-z]+[0-9]*$} [$inst getName] match island] } {
    return 0
  }
  set diode [$::block findInst ${island}_diode]
  return [expr { $diode != "NULL" && $diode in $::diodes }]
}

proc iterm_of { name } {
  if { ![regexp {^(.+)/([^/]+)$} $name match inst_name pin_name] } {
    fail "pin $name is not instance/pin"
  }
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" || [$inst findITerm $pin_name] == "NULL" } {
    fail "no pin $name"
  }
  return [$inst findITerm $pin_name]
}

proc routing_level { name } {
  return [[$::tech findLayer $name] getRoutingLevel]
}

proc release { inst pin } {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  $inst setDoNotTouch 0
  if { $tie != "NULL" } {
    set protected [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch $protected
  }
  return $tie
}

set top_level [routing_level $::env(MAX_ROUTING_LAYER)]
set log [open $::env(FIX_ANTENNA_LOG) a]
set listed {}
set unmended 0
set index [llength [$block getNets]]
dict for {name pins} $faults {
  set net [$block findNet $name]

  # remedy 1, a diode beside every gate at fault
  set chosen [dict create]
  set spare_diodes $diodes
  dict for {pin layers} $pins {
    lassign [reachable [iterm_of $pin] $spare_diodes diode] diode distance
    if { $diode == "" } {
      set chosen ""
      break
    }
    dict set chosen $pin [list $diode $distance]
    set spare_diodes [lsearch -all -inline -exact -not $spare_diodes $diode]
  }
  if { $chosen != "" } {
    dict for {pin choice} $chosen {
      lassign $choice diode distance
      release $diode A
      [$diode findITerm A] connect $net
      set diodes [lsearch -all -inline -exact -not $diodes $diode]
      set layer [lindex [dict get $pins $pin] 0]
      puts $log [format "round %s  %-20s %-28s %-7s %8s  diode %s, %.1f um" $::env(FIX_ROUND) $name $pin \
        $layer [dict get $pins $pin $layer] [$diode getName] [expr { $distance / double($micron) }]]
    }
    lappend listed $name
    continue
  }

  # remedy 2, the net one layer above its highest layer at fault
  set highest 0
  dict for {pin layers} $pins {
    dict for {layer ratio} $layers {
      set highest [expr { max($highest, [routing_level $layer]) }]
    }
  }
  set bottom [expr { $highest + 1 }]
  if { ![dict exists $raised $name] && $bottom < $top_level } {
    set bottom_name [[$tech findRoutingLayer $bottom] getName]
    dict set raised $name $bottom_name
    dict for {pin layers} $pins {
      dict for {layer ratio} $layers {
        puts $log [format "round %s  %-20s %-28s %-7s %8s  routed again from %s up" $::env(FIX_ROUND) $name $pin \
          $layer $ratio $bottom_name]
      }
    }
    lappend listed $name
    continue
  }

  # Remedy 3, a buffer beside the gates at fault. The buffer's own input then
  # carries the long wire, so where its island's diode is taken, the nearest
  # buffer of an island whose diode is free takes the gates instead, and the
  # next round can give its input that diode.
  set pin [lindex [dict keys $pins] 0]
  lassign [reachable [iterm_of $pin] $buffers buf] buffer distance
  if { $buffer != "" && ![island_diode_free $buffer] } {
    set candidates {}
    foreach candidate $buffers {
      if { [island_diode_free $candidate] } {
        lappend candidates $candidate
      }
    }
    lassign [nearest [iterm_of $pin] $candidates] buffer distance
  }
  if { $buffer == "" || [$net getFirstOutput] == "NULL" } {
    dict for {pin layers} $pins {
      dict for {layer ratio} $layers {
        puts $log [format "round %s  %-20s %-28s %-7s %8s  UNMENDED: no diode or buffer within %s um or in its island" \
          $::env(FIX_ROUND) $name $pin $layer $ratio $reach_um]
      }
    }
    incr unmended
    continue
  }
  set buffers [lsearch -all -inline -exact -not $buffers $buffer]
  set tie [release $buffer A]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block revb.antenna_[incr index]]
  [$buffer findITerm X] connect $output
  set moved {}
  foreach iterm [$net getITerms] {
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && [$iterm getInst] != $buffer
         && ([gap $iterm $buffer] <= $reach || [dict exists $pins $pin_name]) } {
      $iterm disconnect
      $iterm connect $output
      lappend moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  puts $log [format "round %s  %-20s %-28s %-7s %8s  buffer %s, %.1f um, drives %s" $::env(FIX_ROUND) $name $pin \
    [lindex [dict get $pins $pin] 0] [lindex [dict get $pins $pin] 1] [$buffer getName] \
    [expr { $distance / double($micron) }] [join $moved {, }]]
  if { [dict exists $raised $name] } {
    dict set raised [$output getName] [dict get $raised $name]
  }
  lappend listed $name [$output getName]
  if { $tie != "NULL" } {
    lappend listed [$tie getName]
  }
}
close $log

set channel [open $::env(FIX_RAISED) w]
dict for {name layer} $raised {
  puts $channel [list $name $layer]
}
close $channel
set channel [open $::env(FIX_ANTENNA_NETS) w]
foreach name [lsort -unique $listed] {
  puts $channel $name
}
close $channel
write_db $::env(FIX_OUT)
puts "fix_antennas: round $::env(FIX_ROUND), $count nets over the ratio, [llength [lsort -unique $listed]] to route again,\
  $unmended unmended"
