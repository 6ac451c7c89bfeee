# usage, with the flow's settings of cup_top_s in the environment:
#   make LEVEL=cup_top_s integration-notes-s [INTEGRATION_DB=build/cup_top_s/5_place.odb]
# or CHECK_DESIGN=DB INTEGRATION_NOTES=doc/integration_s.rst openroad -exit scripts/integration_s.tcl
# Nothing is written unless every figure is read, so a damaged database
# leaves the committed notes as they were.

set root [file normalize [file dirname [info script]]/..]

proc fail { message } {
  puts "FAIL integration_s: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "the setting $name is not in the environment"
  }
  return $::env($name)
}

set design [setting CHECK_DESIGN]
set notes [setting INTEGRATION_NOTES]
if { [catch { read_db $design } message] } {
  fail "cannot read $design: $message"
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set source $design
if { [string first $root/ $design] == 0 } {
  set source [string range $design [string length $root/] end]
}

proc um { value } {
  return [format %.2f [expr { double($value) / $::unit }]]
}

# the range of steps between neighbours, as one figure where they are equal
proc pitch { positions } {
  set steps {}
  foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
    lappend steps [expr { $high - $low }]
  }
  set low [tcl::mathfunc::min {*}$steps]
  set high [tcl::mathfunc::max {*}$steps]
  if { $low == $high } {
    return [um $low]
  }
  return "[um $low] to [um $high]"
}

proc thousands { value } {
  regsub -all {\d(?=(\d{3})+(?!\d))} [format %.0f $value] {&,}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
if { [$die dx] == 0 || [$core dx] == 0 } {
  fail "$source has no die or core area"
}
set rows [$block getRows]
if { [llength $rows] == 0 } {
  fail "$source has no rows"
}
set site [[lindex $rows 0] getSite]
set site_count [expr { [$core dx] / double([$site getWidth]) }]
set row_count [expr { [$core dy] / double([$site getHeight]) }]
if { $site_count != round($site_count) || $row_count != round($row_count) } {
  fail "the core is not whole sites and rows of [$site getName]"
}
set die_area [expr { [um [$die dx]] * [um [$die dy]] }]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set aspect [expr { double([$die dy]) / [$die dx] }]

# macros, named by store as in the specification
set store_labels {C0 C1 C2 P0 P1 P2 L0 L1}
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {store\\?\[([0-9]+)\\?\]} [$inst getName] match index] || $index >= [llength $store_labels] } {
    fail "no store number in macro [$inst getName]"
  }
  set halo [$inst getHalo]
  if { $halo == "NULL" } {
    fail "macro [$inst getName] has no halo"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED PLACED} } {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  lappend macros [list [lindex $store_labels $index] $inst]
}
if { [llength $macros] != [llength $store_labels] } {
  fail "$source has [llength $macros] macros, the block has [llength $store_labels]"
}
set macros [lsort -command { apply { { first second } {
  set a [[lindex $first 1] getBBox]
  set b [[lindex $second 1] getBBox]
  if { [$a xMin] != [$b xMin] } {
    return [expr { [$a xMin] < [$b xMin] ? -1 : 1 }]
  }
  return [expr { [$b yMin] - [$a yMin] }]
} } } $macros]

# the two columns and the channel between them
set columns {}
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  dict lappend columns [$box xMin] [$box xMax]
}
if { [dict size $columns] != 2 } {
  fail "the macros stand in [dict size $columns] columns, not two"
}
lassign [dict keys $columns] west_x0 east_x0
set west_x1 [tcl::mathfunc::max {*}[dict get $columns $west_x0]]
set east_x1 [tcl::mathfunc::max {*}[dict get $columns $east_x0]]
set halo [[[lindex $macros 0 1] getHalo] xMax]
set channel [expr { $east_x0 - $west_x1 }]
set channel_inside [expr { $channel - 2 * $halo }]

# bus stage regions
set regions {}
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  if { [llength $boxes] != 1 } {
    fail "region [$region getName] has [llength $boxes] boxes"
  }
  set box [lindex $boxes 0]
  set flops [llength [$region getRegionInsts]]
  lappend regions [list [$region getName] $flops [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { [llength $regions] != 2 } {
  fail "$source has [llength $regions] regions, not the two bus stages"
}
set regions [lsort -index 0 $regions]

# pin groups by the flow's pin settings
set groups [list \
  [list [setting PINS_WEST_UPPER] west "band A"] \
  [list [setting PINS_WEST_LOWER] west "band B"] \
  [list [setting PINS_WEST_MIDDLE] west "middle gap"] \
  [list [setting PINS_EAST_MIDDLE] east "middle gap"] \
  [list [setting PINS_NORTH] north "channel"] \
  [list [setting PINS_SOUTH] south "channel"]]
set grouped {}
set pin_rows {}
foreach group $groups {
  lassign $group patterns edge part
  set positions {}
  set layers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set matched 1
      }
    }
    if { !$matched } {
      continue
    }
    lappend grouped $name
    set shapes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    if { $shapes == 0 } {
      fail "$name has no pin shape"
    }
    set box [$bterm getBBox]
    switch $edge {
      west { set on_edge [expr { [$box xMin] == [$die xMin] }] }
      east { set on_edge [expr { [$box xMax] == [$die xMax] }] }
      north { set on_edge [expr { [$box yMax] == [$die yMax] }] }
      south { set on_edge [expr { [$box yMin] == [$die yMin] }] }
    }
    if { !$on_edge } {
      fail "$name is not on the $edge edge"
    }
    if { $edge in {west east} } {
      lappend positions [expr { ([$box yMin] + [$box yMax]) / 2 }]
    } else {
      lappend positions [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
  if { [llength $positions] < 2 } {
    fail "[llength $positions] pins match $patterns"
  }
  set positions [lsort -integer $positions]
  if { [llength [lsort -unique $positions]] != [llength $positions] } {
    fail "two pins of $patterns share a position"
  }
  set pitch [pitch $positions]
  set axis [expr { $edge in {west east} ? "y" : "x" }]
  lappend pin_rows [list [join $patterns ", "] "$edge, $part" [join [lsort -unique $layers] ", "] \
    [llength $positions] "$axis [um [lindex $positions 0]] to [um [lindex $positions end]]" $pitch]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped } {
    fail "[$bterm getName] is in no pin group"
  }
}

# supply grid: rails and stripes of each layer by net, and the pads that
# pdngen adds in the via stacks
set lines {}
set pads {}
set supply_pins {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail "$source has no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set shape [$sbox getWireShapeType]
      if { $shape == "DRCFILL" } {
        dict lappend pads $layer "[um [$sbox getDX]] x [um [$sbox getDY]]"
        continue
      }
      if { [$sbox getDX] >= [$sbox getDY] } {
        set direction horizontal
        set width [$sbox getDY]
        set centre [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
      } else {
        set direction vertical
        set width [$sbox getDX]
        set centre [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
      }
      set kind [expr { $shape == "FOLLOWPIN" ? "rails" : "[string tolower $shape]s" }]
      dict lappend lines [list $layer $direction $kind] [list $net_name $width $centre]
    }
  }
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    fail "$source has no supply pin $net_name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pins [list $net_name [[$box getTechLayer] getName] [$box getDX] \
        [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin] [$box yMax]]
    }
  }
}
if { [dict size $lines] == 0 } {
  fail "$source has no supply stripes"
}

# count, pitch and first centre of each net's lines, the same pitch for both;
# an entry is {net ...} with its centre at centre_index
proc by_net { what entries centre_index } {
  set counts {}
  set pitches {}
  set first {}
  foreach net_name {VDD VSS} {
    set centres [lsort -unique -integer [lmap entry $entries {
      if { [lindex $entry 0] != $net_name } { continue }
      lindex $entry $centre_index
    }]]
    if { [llength $centres] < 2 } {
      fail "the $what hold [llength $centres] of $net_name"
    }
    lappend counts "[llength $centres] $net_name"
    lappend pitches [pitch $centres]
    lappend first [um [lindex $centres 0]]
  }
  if { [lindex $pitches 0] != [lindex $pitches 1] } {
    fail "the $what of VDD and VSS differ in pitch, [join $pitches { and }] um"
  }
  return [list [join $counts " and "] [lindex $pitches 0] $first]
}

set grid_rows {}
dict for {key shapes} $lines {
  lassign $key layer direction kind
  set widths [lsort -unique -integer [lmap entry $shapes { lindex $entry 1 }]]
  if { [llength $widths] != 1 } {
    fail "the $layer $kind have [llength $widths] widths"
  }
  lassign [by_net "$layer $kind" $shapes 2] counts pitch first
  set axis [expr { $direction == "vertical" ? "x" : "y" }]
  lappend grid_rows [list $layer $direction $kind [um [lindex $widths 0]] $pitch \
    $counts "$axis [lindex $first 0] (VDD), [lindex $first 1] (VSS)"]
}
set grid_rows [lsort -index 0 -dictionary $grid_rows]

# supply pins: one stripe each, in one or more shapes
if { [llength $supply_pins] == 0 } {
  fail "the supply pins have no shapes"
}
set pin_layers [lsort -unique [lmap pin $supply_pins { lindex $pin 1 }]]
set pin_widths [lsort -unique -integer [lmap pin $supply_pins { lindex $pin 2 }]]
set pin_bottom [tcl::mathfunc::min {*}[lmap pin $supply_pins { lindex $pin 4 }]]
set pin_top [tcl::mathfunc::max {*}[lmap pin $supply_pins { lindex $pin 5 }]]
lassign [by_net "supply pin stripes" $supply_pins 3] pin_stripes pin_pitch
set pad_text {}
dict for {layer sizes} $pads {
  lappend pad_text "[thousands [llength $sizes]] pads of [join [lsort -unique $sizes] { or }] um on $layer"
}

# IDENTITY of revision B, from the copy of the RTL that make revb writes
set rtl $root/build/revb/rtl
if { [info exists ::env(REVB_RTL)] } {
  set rtl $::env(REVB_RTL)
}
set identity {}
foreach file [glob -nocomplain $rtl/*.sv] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {match value} [regexp -all -inline {localparam\s+logic\s*\[31:0\]\s*IDENTITY\s*=\s*32'h([0-9A-Fa-f_]+)\s*;} $text] {
    lappend identity [string toupper [string map {_ {}} $value]]
  }
}
if { [llength $identity] != 1 } {
  fail "[llength $identity] IDENTITY values in $rtl (make revb writes it)"
}
set identity 0x[lindex $identity 0]

# the notes, written whole or not at all
proc paragraph { text } {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if { $line != "" && [string length "$line $word"] > 78 } {
      lappend lines $line
      set line $word
    } elseif { $line == "" } {
      set line $word
    } else {
      append line " " $word
    }
  }
  lappend lines $line
  return "[join $lines \n]\n"
}

proc table { title header rows } {
  set text ".. list-table:: $title\n   :header-rows: 1\n\n"
  foreach row [linsert $rows 0 $header] {
    set mark "*"
    foreach cell $row {
      append text [string trimright "   $mark - $cell"] "\n"
      set mark " "
    }
  }
  return $text
}

proc heading { title mark } {
  return "$title\n[string repeat $mark [string length $title]]\n"
}

set parts {}
lappend parts ".. generated by scripts/integration_s.tcl from $source; to regenerate, run make LEVEL=cup_top_s integration-notes-s INTEGRATION_DB=$source INTEGRATION_NOTES=doc/integration_s.rst\n"
lappend parts [heading "Integration of cup_top_s" =]
lappend parts [paragraph "cup_top_s is revision B of the chroma stage, built as a full-layer base in a
  smaller die for the converter's cost-down board. It has the ports, registers, function and IDENTITY
  value ($identity) of cup_top_fix, and it keeps the module name cup_top, so the chip instantiates it
  as it does the other levels. Against cup_top and cup_top_fix the converter sees a smaller outline
  and new pin positions, with every port on the same edge and in the same bit order. No metal-only
  change level follows this base. The function is defined in the specification (Macerata-CUP
  specification, section Small-outline derivative cup_top_s), and the ports and registers in the
  interface document (Macerata-CUP interface) with revision B's changes."]
lappend parts [paragraph "Every figure below is read from the database $source. Timing, power and
  the spare islands are not given here."]
lappend parts [heading Outline -]
lappend parts [paragraph "The origin is the die's south-west corner. The core is [thousands $site_count]
  sites of [um [$site getWidth]] um by [thousands $row_count] rows of [um [$site getHeight]] um,
  and the die is [format %.3f $aspect] times taller than wide."]
lappend parts [table "Outline of cup_top_s, in um" {box from to size area} [list \
  [list die "([um [$die xMin]], [um [$die yMin]])" "([um [$die xMax]], [um [$die yMax]])" \
    "[um [$die dx]] x [um [$die dy]]" "[thousands $die_area] um2"] \
  [list core "([um [$core xMin]], [um [$core yMin]])" "([um [$core xMax]], [um [$core yMax]])" \
    "[um [$core dx]] x [um [$core dy]]" "[thousands $core_area] um2"]]]
lappend parts [heading Macros -]
lappend parts [paragraph "The eight line-store macros ([[[lindex $macros 0 1] getMaster] getName]) stand
  in two columns of four, the west column from x = [um $west_x0] to [um $west_x1] um and the east
  column from x = [um $east_x0] to [um $east_x1] um. Each has a halo of [um $halo] um in which no
  cell is placed. The channel between the columns is [um $channel] um wide, [um $channel_inside] um
  between the halos, and the frame-store bus crosses it with a stage region at each of two heights."]
lappend parts [table "Macros, origin in um" {store instance origin orientation} [lmap entry $macros {
  lassign $entry label inst
  lassign [$inst getLocation] x y
  list $label [string map {\\ {}} [$inst getName]] "([um $x], [um $y])" [$inst getOrient]
}]]
lappend parts [table "Bus stage regions, in um" {region flops from to} [lmap region $regions {
  lassign $region name flops x0 y0 x1 y1
  list $name $flops "([um $x0], [um $y0])" "([um $x1], [um $y1])"
}]]
lappend parts [heading Pins -]
lappend parts [paragraph "Each group lies on one edge, and its pins keep the bit order of cup_top.
  The span is the range of pin centres along the edge, and the pitch the step between neighbouring
  centres. fsw_in and fsw_out share x positions, bit 0 westmost. The position of every pin is listed
  in \"Pin order of cup_top_s\"."]
lappend parts [table "Pin groups of cup_top_s" {ports {edge, part} layer pins {span (um)} {pitch (um)}} $pin_rows]
lappend parts [heading "Supply grid" -]
set pad_sentence ""
if { [llength $pad_text] > 0 } {
  set pad_sentence "The via stacks from the rails to the supply pins also carry [join $pad_text {, }]."
}
lappend parts [paragraph "The block has one supply pair, VDD and VSS, and its supply pins are
  $pin_stripes stripes on [join $pin_layers {, }], [join [lmap width $pin_widths { um $width }] {, }] um
  wide at a pitch of $pin_pitch um for each net, from y = [um $pin_bottom] to [um $pin_top] um.
  The chip connects its grid to them from above. $pad_sentence"]
lappend parts [table "Supply rails and stripes" {layer direction kind {width (um)} {pitch of each net (um)} count {first centre (um)}} $grid_rows]

set partial $notes.partial
set stream [open $partial w]
puts -nonewline $stream [join $parts \n]
close $stream
file rename -force $partial $notes
puts "integration_s: $source into $notes"
