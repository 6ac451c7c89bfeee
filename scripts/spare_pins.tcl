# usage: CHECK_DESIGN=design.odb openroad -no_init -no_splash -exit scripts/spare_pins.tcl

# A spare's input pin must stay reachable by a later metal-only change, so
# no wire or via of another net may overlap its shape on the pin layer or the
# routing layer above it. The pin's own net (its tie or clock) may.

proc finish { ok detail } {
  puts "[expr { $ok ? "pass" : "FAIL" }] spare_pins: $detail"
  exit [expr { !$ok }]
}

if { ![info exists ::env(CHECK_DESIGN)] || ![file readable $::env(CHECK_DESIGN)] } {
  finish 0 "no readable database in CHECK_DESIGN"
}
if { [catch { read_db $::env(CHECK_DESIGN) } message] } {
  finish 0 "$::env(CHECK_DESIGN) does not read: $message"
}
set block [ord::get_db_block]
source [file join [file dirname [info script]] wire_boxes.tcl]

# spare input pin shapes, each on its own layer and the routing layer above
set boxes {}
set owners {}
set pins [dict create]
set spares 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  incr spares
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT" } {
      continue
    }
    set pin "[$inst getName]/[$mterm getName]"
    set own [expr { [$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName] }]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set level [$layer getRoutingLevel]
      if { $level == 0 } {
        continue
      }
      foreach covering [list $level [expr { $level + 1 }]] {
        lappend boxes [list $covering [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        lappend owners [list $pin $own]
      }
      dict set pins $pin 1
    }
  }
}
if { $spares == 0 || [dict size $pins] == 0 } {
  finish 0 "$spares spare cells and [dict size $pins] input pins with shapes in $::env(CHECK_DESIGN)"
}
set nets 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" || [llength [$net getSWires]] > 0 } {
    incr nets
  }
}
if { $nets == 0 } {
  finish 0 "no net of $::env(CHECK_DESIGN) is routed"
}

# every shape of another net that overlaps a pin shape
set offenders [dict create]
foreach owner $owners shapes [shapes_near $block $boxes 0] {
  lassign $owner pin own
  foreach shape $shapes {
    lassign $shape net level
    if { $net != $own } {
      dict set offenders [list $net $pin] [[[ord::get_db] getTech] findRoutingLayer $level]
    }
  }
}

# offenders by net and pin
set covered [dict create]
foreach key [lsort [dict keys $offenders]] {
  lassign $key net pin
  puts "covered $pin by $net on [[dict get $offenders $key] getName]"
  dict set covered $pin 1
}
set detail "[dict size $covered] of [dict size $pins] input pins of $spares spare cells under another net's wire,\
  [llength [lsort -unique [lmap key [dict keys $offenders] { lindex $key 0 }]]] nets over them, $nets routed nets read"
finish [expr { [dict size $offenders] == 0 }] $detail
