# usage, with the flow's settings in the environment:
#   CHECK_DESIGN=placed.odb|placed.def CHECK_FLOORPLAN=2_floorplan.odb openroad -exit scripts/check_floorplan.tcl

set passed 0
set failed 0

proc item { name ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "pass $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

proc setting { name } {
  if { ![info exists ::env($name)] } {
    error "check_floorplan: the flow setting $name is not in the environment"
  }
  return $::env($name)
}

# utilisation at the floorplan, cells and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
set floorplan [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr { $area + [um $floorplan [$master getWidth]] * [um $floorplan [$master getHeight]] }]
}
set core [$floorplan getCoreArea]
set core_area [expr { [um $floorplan [$core dx]] * [um $floorplan [$core dy]] }]
set utilisation [expr { 100.0 * $area / $core_area }]
item utilisation [expr { abs($utilisation - 50.0) <= 0.5 && [setting CORE_UTILIZATION] == 50 }] \
  [format "%.2f%% of the fixed core at the floorplan (outline derived at %s%%)" $utilisation [setting CORE_UTILIZATION]]

# placed design
set design $::env(CHECK_DESIGN)
if { [file extension $design] == ".def" } {
  read_lef [setting TECH_LEF]
  read_lef [setting SC_LEF]
  foreach lef [setting ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set die [$block getDieArea]

# outline against the fixed boxes of the settings
set outline {}
foreach name {DIE_AREA CORE_AREA} box [list $die $core] {
  set built [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.2f [um $block $value] }]
  set fixed [lmap value [setting $name] { format %.2f $value }]
  if { $built != $fixed } {
    lappend outline "$name is $built in the design, $fixed in the settings"
  }
}
item outline [expr { [llength $outline] == 0 }] \
  [format "die %.2f x %.2f um, core %.2f x %.2f um %s" [um $block [$die dx]] [um $block [$die dy]] \
    [um $block [$core dx]] [um $block [$core dy]] [join $outline {; }]]

set aspect [expr { double([$core dy]) / [$core dx] }]
item aspect_ratio [expr { abs($aspect - 1.3) <= 0.013 && [setting CORE_ASPECT_RATIO] == 1.3 }] \
  [format "core %.2f x %.2f um, height over width %.4f (target 1.3, setting %s)" \
    [um $block [$core dx]] [um $block [$core dy]] $aspect [setting CORE_ASPECT_RATIO]]

# macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

set halo [setting MACRO_HALO]
set missing {}
foreach inst $macros {
  set box [$inst getHalo]
  if { $box == "NULL" || [um $block [$box xMin]] < $halo || [um $block [$box yMin]] < $halo \
    || [um $block [$box xMax]] < $halo || [um $block [$box yMax]] < $halo } {
    lappend missing [$inst getName]
  }
}
item halos [expr { [llength $macros] > 0 && [llength $missing] == 0 }] \
  "[llength $macros] macros, [llength $missing] without a keep-out of $halo um on every side $missing"

# Cells are compared with each macro's box grown by its halo, in database
# units, so a cell that only abuts the keep-out passes.
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [$inst getHalo]
  if { $keep_out == "NULL" } {
    continue
  }
  set x0 [expr { [$box xMin] - [$keep_out xMin] }]
  set y0 [expr { [$box yMin] - [$keep_out yMin] }]
  set x1 [expr { [$box xMax] + [$keep_out xMax] }]
  set y1 [expr { [$box yMax] + [$keep_out yMax] }]
  foreach cell $cells {
    if { ![$cell isPlaced] } {
      continue
    }
    set cell_box [$cell getBBox]
    if { [$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0 } {
      lappend intruders [$cell getName]
    }
  }
}
item keep_outs [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] cells inside a macro keep-out [lrange $intruders 0 4]"

# macro rows from the top, each store named by its group as the flow names it
set row_y [lsort -integer -decreasing -unique [lmap inst $macros { lindex [$inst getLocation] 1 }]]
set slots {}
set wrong {}
foreach inst $macros {
  if { ![regexp {store\\?\[([0-9]+)\\?\]} [$inst getName] match index] } {
    lappend wrong "[$inst getName] has no store number"
    continue
  }
  if { $index < 3 } {
    set label C$index
  } elseif { $index < 6 } {
    set label P[expr { $index - 3 }]
  } else {
    set label L[expr { $index - 6 }]
  }
  set box [$inst getBBox]
  if { [$box xMin] == $core_x0 } {
    set side west
  } elseif { [$box xMax] == $core_x1 } {
    set side east
  } else {
    set side none
    lappend wrong "$label is flush with neither core edge"
  }
  set row [lsearch -exact $row_y [lindex [$inst getLocation] 1]]
  dict set slots $label [list $side $row $inst]
}
foreach side {west east} labels [list [setting MACRO_WEST] [setting MACRO_EAST]] {
  foreach label $labels row {0 1 2 3} {
    if { ![dict exists $slots $label] } {
      continue
    }
    lassign [dict get $slots $label] placed_side placed_row
    if { $placed_side != $side || $placed_row != $row } {
      lappend wrong "$label is $placed_side in row [expr { $placed_row + 1 }], set $side in row [expr { $row + 1 }]"
    }
  }
}
set slot_count [llength [concat [setting MACRO_WEST] [setting MACRO_EAST]]]
item macro_columns [expr { [llength $macros] == $slot_count && [llength $row_y] == 4 && [llength $wrong] == 0 }] \
  "[llength $macros] macros in [llength $row_y] rows [join $wrong {; }]"

# Rows 1 and 2 face band A between them and rows 3 and 4 face band B, so the
# signal pins of rows 1 and 3 must lie on the lower edge and those of rows 2
# and 4 on the upper edge.
set wrong {}
dict for {label slot} $slots {
  lassign $slot side row inst
  set orient [lindex [setting MACRO_ORIENT] $row]
  if { [$inst getOrient] != $orient } {
    lappend wrong "$label is [$inst getOrient], set $orient"
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { $row % 2 == 0 && [$pin yMin] != [$box yMin] } {
      lappend wrong "$label pin [[$iterm getMTerm] getName] is not on the lower edge"
      break
    }
    if { $row % 2 == 1 && [$pin yMax] != [$box yMax] } {
      lappend wrong "$label pin [[$iterm getMTerm] getName] is not on the upper edge"
      break
    }
  }
}
item macro_orientation [expr { [dict size $slots] > 0 && [llength $wrong] == 0 }] \
  "orientations [setting MACRO_ORIENT] from the top, pin edges towards their band [join $wrong {; }]"

# pin groups of the specification, against the flow's settings
set groups [dict create \
  west_upper {left cur_*} \
  west_lower {left prv_* vec_*} \
  west_middle {left reg_* clk_* rst_* scan_en scan_mode scan_in*} \
  east_middle {right out_* scan_out*} \
  north {top fsw_in*} \
  south {bottom fsw_out*}]
set wrong {}
dict for {group entry} $groups {
  set variable PINS_[string toupper $group]
  if { [lsort [lrange $entry 1 end]] != [lsort [setting $variable]] } {
    lappend wrong "$variable is '[setting $variable]'"
  }
}
item pin_settings [expr { [llength $wrong] == 0 }] "six pin groups as specified [join $wrong {; }]"

# Vertical limits of each west and east group come from the macro rows: band A
# lies between rows 1 and 2, the middle gap between rows 2 and 3, and band B
# between rows 3 and 4.
set macro_height [[[lindex $macros 0] getBBox] getDY]
set bands [dict create \
  west_upper [list [expr { [lindex $row_y 1] + $macro_height }] [lindex $row_y 0]] \
  west_lower [list [expr { [lindex $row_y 3] + $macro_height }] [lindex $row_y 2]] \
  west_middle [list [expr { [lindex $row_y 2] + $macro_height }] [lindex $row_y 1]] \
  east_middle [list [expr { [lindex $row_y 2] + $macro_height }] [lindex $row_y 1]] \
  north [list [$die xMin] [$die xMax]] \
  south [list [$die xMin] [$die xMax]]]

proc edge_of { die box } {
  if { [$box xMin] == [$die xMin] } {
    return left
  } elseif { [$box xMax] == [$die xMax] } {
    return right
  } elseif { [$box yMax] == [$die yMax] } {
    return top
  } elseif { [$box yMin] == [$die yMin] } {
    return bottom
  }
  return inside
}

set grouped {}
dict for {group entry} $groups {
  set edge [lindex $entry 0]
  lassign [dict get $bands $group] low high
  set wrong {}
  set count 0
  foreach pattern [lrange $entry 1 end] {
    foreach bterm [$block getBTerms] {
      if { ![string match $pattern [$bterm getName]] } {
        continue
      }
      lappend grouped [$bterm getName]
      incr count
      set box [$bterm getBBox]
      set placed_edge [edge_of $die $box]
      if { $edge in {left right} } {
        set position [expr { ([$box yMin] + [$box yMax]) / 2 }]
      } else {
        set position [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
      if { $placed_edge != $edge || $position < $low || $position > $high } {
        lappend wrong [format "%s on the %s edge at %.2f" [$bterm getName] $placed_edge [um $block $position]]
      }
    }
  }
  item pins_$group [expr { $count > 0 && [llength $wrong] == 0 }] \
    [format "%d pins on the %s edge within %.2f to %.2f um %s" $count $edge \
      [um $block $low] [um $block $high] [join [lrange $wrong 0 4] {; }]]
}
set loose {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped } {
    lappend loose [$bterm getName]
  }
}
item pins_grouped [expr { [llength $loose] == 0 }] "[llength $loose] ports in no group $loose"

# each bus in bit order along its edge, either way
set buses {}
foreach bterm [$block getBTerms] {
  if { [regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] match bus bit] } {
    set box [$bterm getBBox]
    if { [edge_of $die $box] in {left right} } {
      dict set buses $bus $bit [expr { ([$box yMin] + [$box yMax]) / 2 }]
    } else {
      dict set buses $bus $bit [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
}
set wrong {}
dict for {bus bits} $buses {
  set positions [lmap bit [lsort -integer [dict keys $bits]] { dict get $bits $bit }]
  if { $positions != [lsort -integer -increasing -unique $positions] && \
       $positions != [lsort -integer -decreasing -unique $positions] } {
    lappend wrong $bus
  }
}
item pin_order [expr { [dict size $buses] > 0 && [llength $wrong] == 0 }] \
  "[dict size $buses] buses, [llength $wrong] out of bit order $wrong"

# frame-store bus straight across, bit 0 westmost
set wrong {}
set last ""
set width [dict size [dict get $buses fsw_in]]
for { set bit 0 } { $bit < $width } { incr bit } {
  set x_in [dict get $buses fsw_in $bit]
  if { ![dict exists $buses fsw_out $bit] || [dict get $buses fsw_out $bit] != $x_in } {
    lappend wrong "bit $bit"
  }
  if { $last != "" && $x_in <= $last } {
    lappend wrong "bit $bit west of bit [expr { $bit - 1 }]"
  }
  set last $x_in
}
item fsw_straight [expr { $width == 256 && [llength $wrong] == 0 }] \
  "$width bits, fsw_in over fsw_out, rising x from bit 0 [join [lrange $wrong 0 4] {; }]"

# signal routing layers, in the settings and on every port
set tech [[ord::get_db] getTech]
set bottom [[$tech findLayer Metal2] getRoutingLevel]
set top [[$tech findLayer Metal5] getRoutingLevel]
set wrong {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { $level < $bottom || $level > $top } {
        lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
item routing_layers [expr { [setting MIN_ROUTING_LAYER] == "Metal2" && [setting MAX_ROUTING_LAYER] == "Metal5" && [llength $wrong] == 0 }] \
  "settings [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], [llength $wrong] signal pins outside Metal2 to Metal5 [lrange $wrong 0 4]"

# cells that the rule revision bans, and the scan flop in any drive
regsub {_[0-9]+$} [setting SCAN_FLOP] {_*} scan_family
set banned {}
set plain {}
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { $master == "sg13g2_sdfbbp_1" || [string match sg13g2_dlygate* $master] } {
    lappend banned "[$inst getName] ($master)"
  } elseif { [string match sg13g2_*df* $master] && ![string match $scan_family $master] } {
    if { [string match spare_* [$inst getName]] } {
      incr spare_flops
    } else {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
set dont_use [setting DONT_USE_CELLS]
set allowed [expr { "sg13g2_sdfbbp_1" ni $dont_use || "sg13g2_dlygate4sd1_1" ni $dont_use \
  || "sg13g2_dlygate4sd2_1" ni $dont_use || "sg13g2_dlygate4sd3_1" ni $dont_use }]
item banned_cells [expr { [llength $banned] == 0 && !$allowed }] \
  "[llength $banned] instances of sg13g2_sdfbbp_1 or a delay cell, [expr { $allowed ? "not all" : "all" }] in DONT_USE_CELLS [lrange $banned 0 4]"
item scan_flops [expr { [setting SCAN_FLOP] == "sg13g2_sdfrbpq_1" && [llength $plain] == 0 }] \
  "[llength $plain] flops other than $scan_family, spares ($spare_flops) aside [lrange $plain 0 4]"

# pin order against the committed table
set status [catch { exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] check_pin_table.tcl] 2>@1 } output]
set verdict [lindex [regexp -all -inline -line {^(?:pass|FAIL) pin_table: .*$} $output] end]
item pin_table [expr { $status == 0 && [string match "pass *" $verdict] }] \
  [expr { $verdict == "" ? "no verdict from scripts/check_pin_table.tcl" : [regsub {^\S+ pin_table: } $verdict {}] }]

puts "floorplan: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
