# usage, with the flow's settings in the environment (and LEVEL=cup_top_s for
# the derivative):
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

# cup_top_s has its own outline, utilisation, bands, bus pitch and kit
set level cup_top
if { [info exists ::env(LEVEL)] && $::env(LEVEL) != "" } {
  set level $::env(LEVEL)
}
if { $level ni {cup_top cup_top_s} } {
  error "check_floorplan: no targets for LEVEL $level"
}
set derivative [expr { $level == "cup_top_s" }]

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
if { $derivative } {
  item utilisation [expr { $utilisation >= 60.0 && $utilisation <= 75.0 }] \
    [format "%.2f%% of the fixed core at the floorplan (limits 60%% to 75%%)" $utilisation]
} else {
  item utilisation [expr { abs($utilisation - 50.0) <= 0.5 && [setting CORE_UTILIZATION] == 50 }] \
    [format "%.2f%% of the fixed core at the floorplan (outline derived at %s%%)" $utilisation [setting CORE_UTILIZATION]]
}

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

if { $derivative } {
  set die_area [expr { [um $block [$die dx]] * [um $block [$die dy]] }]
  item die_area [expr { $die_area <= 3802000 }] [format "%.0f um2 (limit 3802000 um2)" $die_area]
}

# The die is whole sites wide, and its height is the whole number of rows
# nearest to 1.3 times its width.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set die_rows [expr { double([$die dy]) / $row_height }]
set target_rows [expr { round(1.3 * [$die dx] / $row_height) }]
set wrong {}
if { [$die dx] % $site_width != 0 } {
  lappend wrong "die width off the site grid"
}
if { $die_rows != $target_rows } {
  lappend wrong [format "die height %.2f rows, 1.3 times the width is %d rows" $die_rows $target_rows]
}
set aspect [expr { double([$core dy]) / [$core dx] }]
if { abs($aspect - 1.3) > 0.013 || [setting CORE_ASPECT_RATIO] != 1.3 } {
  lappend wrong [format "core height over width %.4f, setting %s" $aspect [setting CORE_ASPECT_RATIO]]
}
set summary [format "die %.2f x %.2f um, height over width %.4f in %.0f rows of %.2f um, core %.2f x %.2f um at %.4f" \
  [um $block [$die dx]] [um $block [$die dy]] [expr { double([$die dy]) / [$die dx] }] $die_rows \
  [um $block $row_height] [um $block [$core dx]] [um $block [$core dy]] $aspect]
item aspect_ratio [expr { [llength $wrong] == 0 }] [join [concat [list $summary] $wrong] {; }]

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

# band A between macro rows 1 and 2, the middle gap between rows 2 and 3,
# band B between rows 3 and 4, and the channel between the columns
set macro_height [[[lindex $macros 0] getBBox] getDY]
set heights [list \
  [expr { [lindex $row_y 0] - [lindex $row_y 1] - $macro_height }] \
  [expr { [lindex $row_y 1] - [lindex $row_y 2] - $macro_height }] \
  [expr { [lindex $row_y 2] - [lindex $row_y 3] - $macro_height }]]
set halo_dbu [expr { round($halo * [$block getDbUnitsPerMicron]) }]
set channel_x0 [expr { [tcl::mathfunc::max {*}[lmap inst $macros {
  expr { [[$inst getBBox] xMin] == $core_x0 ? [[$inst getBBox] xMax] : [continue] } }]] + $halo_dbu }]
set channel_x1 [expr { [tcl::mathfunc::min {*}[lmap inst $macros {
  expr { [[$inst getBBox] xMax] == $core_x1 ? [[$inst getBBox] xMin] : [continue] } }]] - $halo_dbu }]

# BAND_HEIGHTS places rows 2 and 3 on the nearest row of sites, so each
# height may differ from its setting by up to one row.
if { [info exists ::env(BAND_HEIGHTS)] && $::env(BAND_HEIGHTS) != "" } {
  set wrong {}
  if { [llength [setting BAND_HEIGHTS]] != 3 } {
    lappend wrong "BAND_HEIGHTS gives [llength [setting BAND_HEIGHTS]] heights"
  }
  foreach name {"band A" "middle gap" "band B"} height $heights target [setting BAND_HEIGHTS] {
    if { $target == "" || abs([um $block $height] - $target) > [um $block $row_height] } {
      lappend wrong [format "%s %.2f um, set %s um" $name [um $block $height] $target]
    }
  }
  if { [lindex $heights 1] <= max([lindex $heights 0], [lindex $heights 2]) } {
    lappend wrong "the middle gap is not the largest"
  }
  set summary [format "band A %.2f um, middle gap %.2f um, band B %.2f um, BAND_HEIGHTS %s within one row" \
    {*}[lmap height $heights { um $block $height }] [setting BAND_HEIGHTS]]
  item bands [expr { [llength $wrong] == 0 }] [join [concat [list $summary] $wrong] {; }]
} elseif { $derivative } {
  item bands 0 "BAND_HEIGHTS is not set"
}

# Pins lie between the macro halos: the side groups within their band or the
# middle gap, the bus within the channel.
set bands [dict create \
  west_upper [list [expr { [lindex $row_y 1] + $macro_height + $halo_dbu }] [expr { [lindex $row_y 0] - $halo_dbu }]] \
  west_lower [list [expr { [lindex $row_y 3] + $macro_height + $halo_dbu }] [expr { [lindex $row_y 2] - $halo_dbu }]] \
  west_middle [list [expr { [lindex $row_y 2] + $macro_height + $halo_dbu }] [expr { [lindex $row_y 1] - $halo_dbu }]] \
  east_middle [list [expr { [lindex $row_y 2] + $macro_height + $halo_dbu }] [expr { [lindex $row_y 1] - $halo_dbu }]] \
  north [list $channel_x0 $channel_x1] \
  south [list $channel_x0 $channel_x1]]

# the macro whose keep-out a misplaced pin faces, for the message
proc beside { position edge } {
  global slots halo_dbu
  dict for {label slot} $slots {
    lassign $slot side row inst
    set box [$inst getBBox]
    if { $edge in {left right} } {
      set facing [expr { $side == ($edge == "left" ? "west" : "east") }]
      set low [$box yMin]
      set high [$box yMax]
    } elseif { $edge in {top bottom} } {
      set facing [expr { $row == ($edge == "top" ? 0 : 3) }]
      set low [$box xMin]
      set high [$box xMax]
    } else {
      return ""
    }
    if { $facing && $position >= $low - $halo_dbu && $position <= $high + $halo_dbu } {
      return " beside $label"
    }
  }
  return ""
}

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
        lappend wrong [format "%s on the %s edge at %.2f%s" [$bterm getName] $placed_edge [um $block $position] \
          [beside $position $placed_edge]]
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

# the derivative's channel holds the bus on every second Metal4 track
if { $derivative } {
  set bus_x [lmap bit [lsort -integer [dict keys [dict get $buses fsw_in]]] { dict get $buses fsw_in $bit }]
  set span [expr { [lindex $bus_x end] - [lindex $bus_x 0] }]
  set channel_width [expr { $channel_x1 - $channel_x0 }]
  item channel [expr { $channel_width >= $span + $site_width }] \
    [format "%.2f um between the macro halos, at least the bus span %.2f um and one site" \
      [um $block $channel_width] [um $block $span]]

  set tech [[ord::get_db] getTech]
  set tracks [[$block findTrackGrid [$tech findLayer [setting PIN_LAYER_VERTICAL]]] getGridX]
  set track [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
  set wrong {}
  set last ""
  foreach x $bus_x {
    if { [lsearch -sorted -integer -exact $tracks $x] < 0 } {
      lappend wrong [format "a pin at %.3f off the tracks" [um $block $x]]
    }
    if { $last != "" && $x - $last != 2 * $track } {
      lappend wrong [format "pins at %.3f and %.3f" [um $block $last] [um $block $x]]
    }
    set last $x
  }
  set offset [expr { (([lindex $bus_x 0] + [lindex $bus_x end]) - ($channel_x0 + $channel_x1)) / 2.0 }]
  if { abs($offset) > $track / 2.0 } {
    lappend wrong "the bus is off the channel's centre by more than half a track"
  }
  set summary [format "%d fsw_in pins at a mean pitch of %.3f um, set at two %s tracks of %.2f um, %.3f um off the channel's centre" \
    [llength $bus_x] [um $block [expr { $span / ([llength $bus_x] - 1.0) }]] [setting PIN_LAYER_VERTICAL] \
    [um $block $track] [um $block $offset]]
  item bus_pitch [expr { [llength $wrong] == 0 }] [join [concat [list $summary] [lrange $wrong 0 4]] {; }]
}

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

# Cells that the rule revision bans, and the scan flop in any drive. The
# derivative is built on the revised kit, which bans the drive-1 flops too.
set banned_masters {sg13g2_sdfbbp_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set banned_text "sg13g2_sdfbbp_1 or a delay cell"
set scan_flop sg13g2_sdfrbpq_1
if { $derivative } {
  lappend banned_masters sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1
  set banned_text "a drive-1 flop, sg13g2_sdfbbp_1 or a delay cell"
  set scan_flop sg13g2_sdfrbpq_2
}
regsub {_[0-9]+$} [setting SCAN_FLOP] {_*} scan_family
set banned {}
set plain {}
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { $master in $banned_masters || [string match sg13g2_dlygate* $master] } {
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
set allowed [llength [lmap master $banned_masters { expr { $master in $dont_use ? [continue] : $master } }]]
item banned_cells [expr { [llength $banned] == 0 && !$allowed }] \
  "[llength $banned] instances of $banned_text, [expr { $allowed ? "not all" : "all" }] in DONT_USE_CELLS [lrange $banned 0 4]"
item scan_flops [expr { [setting SCAN_FLOP] == $scan_flop && [llength $plain] == 0 }] \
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
