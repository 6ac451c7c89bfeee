# After an attempt whose routing ended with violations: the held signal nets
# in those violations go to FIX_RELEASE, to be routed again with the changed
# nets, and the islands of the spares beside them go to FIX_AVOID, to be left
# out if that fails too. A held clock net is never released.

read_db $::env(FIX_MAPPED)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set margin [expr { 5 * $scale }]

set listed {}
set channel [open $::env(FIX_NETS)]
foreach name [split [read $channel] \n] {
  if { [string trim $name] != "" } {
    lappend listed [string trim $name]
  }
}
close $channel

set violations {}
set release {}
set released {}
if { [file readable $::env(FIX_RELEASE)] } {
  set channel [open $::env(FIX_RELEASE)]
  set released [split [string trim [read $channel]] \n]
  close $channel
}
set blocked_by_clock 0
set channel [open $::env(FIX_DRC)]
foreach line [split [read $channel] \n] {
  if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1] } {
    lappend violations [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $scale) } }]
  }
  if { [regexp {^\s*srcs: (.*)$} $line match sources] } {
    foreach source $sources {
      if { ![regexp {^net:(.+)$} $source match name] } {
        continue
      }

      set net [$block findNet $name]
      if { $net == "NULL" || $name in $listed || $name in $release || $name in $released } {
        continue
      }
      if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
        incr blocked_by_clock
        continue
      }
      lappend release $name
    }
  }
}
close $channel
if { [llength $violations] == 0 } {
  error "fix_avoid: no violation in $::env(FIX_DRC)"
}

# islands with a spare in use beside a violation
set islands {}
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_.+)_[a-z]+[0-9]*$} [$inst getName] match island] || $island in $islands } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && ![string match spare_* [[$iterm getNet] getName]] } {
      set used 1
    }
  }
  if { !$used } {
    continue
  }
  set box [$inst getBBox]
  foreach violation $violations {
    lassign $violation x0 y0 x1 y1
    if { [$box xMin] - $margin <= $x1 && [$box xMax] + $margin >= $x0 \
           && [$box yMin] - $margin <= $y1 && [$box yMax] + $margin >= $y0 } {
      lappend islands $island
      break
    }
  }
}

set channel [open $::env(FIX_RELEASE) a]
foreach name $release {
  puts $channel $name
}
close $channel
set channel [open $::env(FIX_AVOID) a]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_.+)_[a-z]+[0-9]*$} [$inst getName] match island] && $island in $islands \
         && [[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi sg13g2_antennanp} } {
    puts $channel [$inst getName]
  }
}
close $channel
puts "fix_avoid: [llength $violations] violations; held signal nets to release: [join $release {, }];\
  held clock or supply nets in them: $blocked_by_clock; islands beside them: [join $islands {, }]"
