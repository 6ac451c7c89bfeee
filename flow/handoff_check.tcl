set root [file dirname [file dirname [file normalize [info script]]]]
set design $::env(HANDOFF_DESIGN)
set prefix $::env(HANDOFF_OUT)/$design
set level [file dirname $::env(HANDOFF_DATABASE)]
set model_sdc $::env(HANDOFF_OUT)/run/$design.func.model.sdc
set passed 0
set failed 0

proc item { name ok detail } {
  global passed failed
  set detail [string trim $detail]
  if { $ok } {
    incr passed
    puts "pass $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc same_file { first second } {
  return [expr { ![catch { exec cmp -s $first $second }] }]
}

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set ports {}
set supplies {}
set supply_type {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    lappend supplies [$bterm getName]
    dict set supply_type [$bterm getName] [expr { [$bterm getSigType] == "POWER" ? "primary_power" : "primary_ground" }]
  } else {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}

# copies
item gds [same_file $prefix.gds $level/$design.gds] "$design.gds is the level's, [file size $prefix.gds] bytes"
# a level with extra constraints (SDC_EXTRA) hands them over after the mode's own
set extras [expr { [info exists ::env(SDC_EXTRA)] ? $::env(SDC_EXTRA) : {} }]
foreach mode {func shift} {
  set expected [read_text $root/constraints/$design.$mode.sdc]
  foreach extra $extras {
    append expected [read_text $extra]
  }
  set names [concat constraints/$design.$mode.sdc [lmap extra $extras { file tail $extra }]]
  item sdc_$mode [expr { [file readable $prefix.$mode.sdc] && [read_text $prefix.$mode.sdc] eq $expected }] \
    "$design.$mode.sdc is [join $names { and }]"
}
foreach corner {slow fast} {
  item spef_$corner [same_file $prefix.$corner.spef $level/$design.$corner.spef] "$design.$corner.spef is the level's"
}

# parasitics: the typical extraction against the level's nominal one, and
# the corners against each other
regsub -line {^\*DATE .*$} [read_text $prefix.typical.spef] {} typical
regsub -line {^\*DATE .*$} [read_text $level/$design.spef] {} nominal
item spef_typical [expr { $typical eq $nominal }] \
  "the typical extraction [expr { $typical eq $nominal ? "matches" : "differs from" }] the level's nominal $design.spef apart from its date"
unset typical nominal
foreach corner {slow typical fast} {
  set total 0.0
  set nets 0
  foreach {match cap} [regexp -all -inline -line {^\*D_NET \S+ (\S+)} [read_text $prefix.$corner.spef]] {
    set total [expr { $total + $cap }]
    incr nets
  }
  dict set caps $corner $total
  dict set counts $corner $nets
}
set slow_ratio [expr { [dict get $caps slow] / [dict get $caps typical] }]
set fast_ratio [expr { [dict get $caps fast] / [dict get $caps typical] }]
item spef_corners [expr { [llength [lsort -unique [dict values $counts]]] == 1 && [dict get $counts typical] > 0 \
  && abs($slow_ratio - 1.12) < 0.005 && abs($fast_ratio - 0.88) < 0.005 }] \
  [format "%d nets in each; total capacitance slow %.4f and fast %.4f of typical, where the flow sets 1.12 and 0.88" \
    [dict get $counts typical] $slow_ratio $fast_ratio]

# abstract
read_lef $prefix.lef
set master [[ord::get_db] findMaster $design]
item lef_macro [expr { $master != "NULL" && [$master getType] == "BLOCK" \
  && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] }] \
  "$design is a BLOCK of the die's size, [expr { double([$die dx]) / [$block getDbUnitsPerMicron] }] x [expr { double([$die dy]) / [$block getDbUnitsPerMicron] }] um"

set width [$master getWidth]
set height [$master getHeight]
set pins 0
set wrong {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr pins
  if { ![dict exists $ports $name] } {
    lappend wrong "$name is no port"
    continue
  }
  if { [string tolower [$mterm getIoType]] != [dict get $ports $name] } {
    lappend wrong "$name is [$mterm getIoType]"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [$box xMin] != 0 && [$box yMin] != 0 && [$box xMax] != $width && [$box yMax] != $height } {
        lappend wrong "$name is off the edges"
      }
    }
  }
  set placed {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend placed [list [[$box getTechLayer] getName] \
        [expr { [$box xMin] - [$die xMin] }] [expr { [$box yMin] - [$die yMin] }] \
        [expr { [$box xMax] - [$die xMin] }] [expr { [$box yMax] - [$die yMin] }]]
    }
  }
  if { [lsort $shapes] != [lsort $placed] } {
    lappend wrong "$name differs from the level's pin"
  }
}
dict for {name direction} $ports {
  if { [$master findMTerm $name] == "NULL" } {
    lappend wrong "no pin $name"
  }
}
item lef_pins [expr { $pins == [dict size $ports] && [llength $wrong] == 0 }] \
  "$pins signal pins for [dict size $ports] ports, each on a die edge as placed [join [lrange $wrong 0 4] {; }]"

set wrong {}
set found {}
foreach supply $supplies {
  set type [[$block findBTerm $supply] getSigType]
  set mterm [$master findMTerm $supply]
  if { $mterm == "NULL" || [$mterm getSigType] != $type } {
    lappend wrong "no $type pin $supply"
    continue
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  if { [dict keys $layers] != "TopMetal1" } {
    lappend wrong "$supply on [dict keys $layers]"
  }
  lappend found "$supply [dict values $layers] shapes"
}
item lef_supplies [expr { [llength $supplies] > 0 && [llength $wrong] == 0 }] "on TopMetal1: [join $found {, }] [join $wrong {; }]"

set covered {}
set partial {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if { [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height } {
    lappend covered $layer
  } else {
    lappend partial $layer
  }
}
set covered [lsort -unique $covered]
set partial [lsort -unique $partial]
item lef_obstructions [expr { $covered == [lsort {Metal1 Metal2 Metal3 Metal4 Metal5}] && [llength $partial] == 0 }] \
  "whole block on [join $covered {, }]; partly on [expr { [llength $partial] ? [join $partial {, }] : "none" }]"

# Liberty: pins, arcs and clock-to-output of each corner
set table ""
set arc ""
set constant {}
foreach {match pattern} [regexp -all -inline -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]*)} \
                           [read_text $model_sdc]] {
  foreach name [dict keys $ports] {
    foreach glob $pattern {
      if { [string match $glob $name] } {
        lappend constant $name
      }
    }
  }
}
set unread {}
foreach name [dict keys $ports] {
  set net [[$block findBTerm $name] getNet]
  if { [dict get $ports $name] == "input" && ($net == "NULL" || [llength [$net getITerms]] == 0) } {
    lappend unread $name
  }
}
set clocks {}
foreach {match name} [regexp -all -inline -line {^\s*create_clock\s.*\[get_ports\s+(\S+)\]} \
                        [read_text $model_sdc]] {
  lappend clocks $name
}

foreach corner {slow typical fast} {
  read_liberty $prefix.$corner.lib
  set pin ""
  set pins {}
  set pg_pin ""
  set pg_pins {}
  set voltages {}
  foreach line [split [read_text $prefix.$corner.lib] \n] {
    if { [regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.]+)\s*\)\s*;} $line match name volts] } {
      dict set voltages $name $volts
    } elseif { [regexp {^\s*pg_pin\("([^"]+)"\)} $line match pg_pin] } {
      dict set pg_pins $pg_pin [dict create voltage_name "" pg_type ""]
      set pin ""
    } elseif { $pg_pin != "" && [regexp {^\s*(voltage_name|pg_type)\s*:\s*(\w+);} $line match key value] } {
      dict set pg_pins $pg_pin $key $value
    } elseif { [regexp {^\s*pin\("([^"]+)"\)} $line match pin] } {
      set pg_pin ""
      dict set pins $pin [dict create direction "" clock 0 arcs {} delay {}]
    } elseif { [regexp {^\s*bus\(} $line] } {
      set pin ""
    } elseif { $pin == "" } {
      continue
    } elseif { [regexp {^\s*direction : (\w+);} $line match direction] } {
      dict set pins $pin direction $direction
    } elseif { [regexp {^\s*clock : true;} $line] } {
      dict set pins $pin clock 1
    } elseif { [regexp {^\s*timing_type : (\w+);} $line match type] } {
      dict set pins $pin arcs [concat [dict get $pins $pin arcs] $type]
      set arc $type
    } elseif { [regexp {^\s*(cell_rise|cell_fall)\(} $line match table] } {
      continue
    } elseif { [regexp {^\s*values\("([^"]*)"\)} $line match values] && $table != "" } {
      if { $arc == "rising_edge" } {
        dict set pins $pin delay $table [split [string map {" " ""} $values] ,]
      }
      set table ""
    }
  }
  dict set models $corner $pins

  set wrong {}
  set arcless {}
  dict for {name direction} $ports {
    if { ![dict exists $pins $name] } {
      lappend wrong "no pin $name"
      continue
    }
    if { [dict get $pins $name direction] != $direction } {
      lappend wrong "$name is [dict get $pins $name direction]"
    }
    set arcs [dict get $pins $name arcs]
    if { [llength $arcs] == 0 } {
      lappend arcless $name
      if { $name ni $constant && $name ni $unread } {
        lappend wrong "$name has no arc"
      }
    } elseif { $direction == "output" && "rising_edge" ni $arcs } {
      lappend wrong "$name has no clock-to-output arc"
    } elseif { $name in $clocks && ([dict get $pins $name clock] == 0 || "max_clock_tree_path" ni $arcs) } {
      lappend wrong "$name is no clock with a tree"
    }
  }
  foreach name [dict keys $pins] {
    if { $name in $supplies } {
      lappend wrong "supply $name is a plain pin"
    } elseif { ![dict exists $ports $name] } {
      lappend wrong "pin $name is no port"
    }
  }
  # each supply a pg_pin of its type on a mapped voltage
  foreach name $supplies {
    if { ![dict exists $pg_pins $name] } {
      lappend wrong "no pg_pin $name"
      continue
    }
    set type [dict get $pg_pins $name pg_type]
    set voltage [dict get $pg_pins $name voltage_name]
    if { $type != [dict get $supply_type $name] } {
      lappend wrong "pg_pin $name is '$type'"
    }
    if { ![dict exists $voltages $voltage] } {
      lappend wrong "pg_pin $name has no mapped voltage"
    } elseif { ($type == "primary_ground") != ([dict get $voltages $voltage] == 0.0) } {
      lappend wrong "pg_pin $name at [dict get $voltages $voltage] V"
    }
  }
  foreach name [dict keys $pg_pins] {
    if { $name ni $supplies } {
      lappend wrong "pg_pin $name is no supply port"
    }
  }
  item liberty_$corner [expr { [llength $wrong] == 0 }] \
    [format "%s.%s.lib: %d of %d ports with arcs; without: %s (%d constant in the mode, %d unread); supplies %s %s" \
      $design $corner [expr { [dict size $ports] - [llength $arcless] }] [dict size $ports] \
      [join [lsort -dictionary $arcless] {, }] [llength $constant] [llength $unread] \
      [join [lmap {name volts} $voltages { string cat $name " " $volts " V" }] {, }] [join [lrange $wrong 0 4] {; }]]
}

set wrong {}
set outputs 0
set worst 0.0
dict for {name direction} $ports {
  if { $direction != "output" } {
    continue
  }
  incr outputs
  foreach table {cell_rise cell_fall} {
    set delays [lmap corner {slow typical fast} {
      expr { [dict exists $models $corner $name delay $table] ? [dict get $models $corner $name delay $table] : {} }
    }]
    lassign $delays slow typical fast
    if { [llength $slow] == 0 || [llength $slow] != [llength $fast] || [llength $slow] != [llength $typical] } {
      lappend wrong "$name $table missing"
      continue
    }
    foreach s $slow t $typical f $fast {
      if { !($f < $t && $t < $s) } {
        lappend wrong "$name $table fast $f typical $t slow $s"
        break
      }
      set worst [expr { max($worst, $f / $s) }]
    }
  }
}
item clock_to_output [expr { $outputs > 0 && [llength $wrong] == 0 }] \
  [format "%d outputs, fast < typical < slow at every load; fast at most %.2f of slow %s" \
    $outputs $worst [join [lrange $wrong 0 4] {; }]]

# netlists against the database, master by master
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr everything $master
}
foreach master [dict keys $everything] {
  set outputs 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT} } {
      incr outputs
    }
  }
  if { $outputs == 0 && ![[[ord::get_db] findMaster $master] isBlock] } {
    lappend physical $master
  }
}
foreach {name file} [list netlist_logical $prefix.v netlist_physical $prefix.physical.v] {
  set found {}
  foreach {match master} [regexp -all -inline -line {^ (\S+) (?:\\\S+ |\S+) ?\(} [read_text $file]] {
    if { [dict exists $everything $master] } {
      dict incr found $master
    }
  }
  set wrong {}
  set expected 0
  set total 0
  dict for {master count} $everything {
    set want [expr { $name == "netlist_logical" && $master in $physical ? 0 : $count }]
    set got [expr { [dict exists $found $master] ? [dict get $found $master] : 0 }]
    incr expected $want
    incr total $got
    if { $got != $want } {
      lappend wrong "$master $got of $want"
    }
  }
  item $name [expr { $expected > 0 && [llength $wrong] == 0 }] \
    "[file tail $file]: $total instances, as the database [expr { $name == "netlist_logical" ? "without $physical" : "holds" }] [join [lrange $wrong 0 4] {; }]"
}

puts "handoff: $passed passed, $failed failed"
if { $failed } {
  exit 1
}
