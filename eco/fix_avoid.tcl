# After an attempt whose routing ended with violations, each violation is
# read with the nets in it:
# - a held signal net in it goes to FIX_RELEASE, to be routed again with the
#   changed nets from then on;
# - where it has no such net (a held clock or supply net, or nets routed in
#   the attempt alone), the spare cells in use whose pins on its changed nets lie at it
#   go to FIX_AVOID, so that the patch is mapped without them; where no such
#   pin lies at it, every spare of the islands in use beside it goes there.
# A held clock or supply net is never released.

read_db $::env(FIX_MAPPED)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set margin [expr { 5 * $scale }]
set pin_margin [expr { $scale / 2 }]

proc read_list { path } {
  set names {}
  if { [file readable $path] } {
    set channel [open $path]
    foreach name [split [read $channel] \n] {
      if { [string trim $name] != "" } {
        lappend names [string trim $name]
      }
    }
    close $channel
  }
  return $names
}
set listed [read_list $::env(FIX_NETS)]
set released [read_list $::env(FIX_RELEASE)]
set avoided [read_list $::env(FIX_AVOID)]

proc near { box x0 y0 x1 y1 margin } {
  return [expr { [$box xMin] - $margin <= $x1 && [$box xMax] + $margin >= $x0 \
                   && [$box yMin] - $margin <= $y1 && [$box yMax] + $margin >= $y0 }]
}
proc spare_in_use { inst } {
  if { ![regexp {^spare_.+_[a-z]+[0-9]*$} [$inst getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && ![string match spare_* [[$iterm getNet] getName]] } {
      return 1
    }
  }
  return 0
}

# the violations, each with its box and the nets named in it
set violations {}
set sources {}
set channel [open $::env(FIX_DRC)]
foreach line [split [read $channel] \n] {
  if { [regexp {^\s*srcs: (.*)$} $line match names] } {
    # split on blanks, not as a Tcl list, which would drop the escapes of
    # bus names (net:stage\[339\])
    set sources {}
    foreach source [regexp -all -inline {\S+} $names] {
      if { [regexp {^net:(.+)$} $source match name] } {
        lappend sources $name
      }
    }
  }
  if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1] } {
    lappend violations [list [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $scale) } }] $sources]
    set sources {}
  }
}
close $channel
if { [llength $violations] == 0 } {
  error "fix_avoid: no violation in $::env(FIX_DRC)"
}

set release {}
set avoid {}
set islands {}
set blocked_by_clock 0
foreach violation $violations {
  lassign $violation box names
  lassign $box x0 y0 x1 y1
  set releasable 0
  set changed {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "fix_avoid: net $name of a violation is not in $::env(FIX_MAPPED)"
    }
    if { $name in $listed || $name in $released } {
      lappend changed $net
    } elseif { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
      incr blocked_by_clock
    } else {
      set releasable 1
      if { $name ni $release } {
        lappend release $name
      }
    }
  }
  if { $releasable } {
    continue
  }
  # the spare pins of the changed nets at the violation
  set found 0
  foreach net $changed {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [spare_in_use $inst] && [near [$inst getBBox] $x0 $y0 $x1 $y1 $pin_margin] } {
        set found 1
        if { [$inst getName] ni $avoided && [$inst getName] ni $avoid } {
          lappend avoid [$inst getName]
        }
      }
    }
  }
  if { $found } {
    continue
  }
  foreach inst [$block getInsts] {
    if { [spare_in_use $inst] && [near [$inst getBBox] $x0 $y0 $x1 $y1 $margin] } {
      regexp {^(spare_.+)_[a-z]+[0-9]*$} [$inst getName] match island
      if { $island ni $islands } {
        lappend islands $island
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_.+)_[a-z]+[0-9]*$} [$inst getName] match island] && $island in $islands \
         && [[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi sg13g2_antennanp} \
         && [$inst getName] ni $avoided && [$inst getName] ni $avoid } {
    lappend avoid [$inst getName]
  }
}

set channel [open $::env(FIX_RELEASE) a]
foreach name $release {
  puts $channel $name
}
close $channel
set channel [open $::env(FIX_AVOID) a]
foreach name $avoid {
  puts $channel $name
}
close $channel
puts "fix_avoid: [llength $violations] violations; held signal nets to release: [join $release {, }];\
  held clock or supply nets in them: $blocked_by_clock; spares left out: [join $avoid {, }];\
  whole islands left out: [join $islands {, }]"
