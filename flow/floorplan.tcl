source [file dirname [info script]]/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints
set_kit_rc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach library [[ord::get_db] getLibs] {
  if { [$library findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# one tie cell for every tied pin, ahead of buffer removal
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set cell [lindex [split $tie /] 0]
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$tie
}

set synth_cells [llength [$block getInsts]]
if { $::env(REMOVE_ABC_BUFFERS) } {
  remove_buffers
}

# cell and macro area
set cell_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set macro_area [expr { [llength $macros] * $macro_width * $macro_height }]

# outline fixed at RTL freeze, derived in the plan from the frozen netlist
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]
set utilisation [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]

puts "floorplan: $synth_cells cells from synthesis, $cell_count after buffer removal"
puts [format "floorplan: cell area %.0f um2, %d macros of %.2f x %.2f um = %.0f um2" \
  $cell_area [llength $macros] $macro_width $macro_height $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilisation %.2f%%" \
  $core_width $core_height [expr { $die_x1 - $die_x0 }] [expr { $die_y1 - $die_y0 }] [expr { 100 * $utilisation }]]

initialize_floorplan \
  -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site [$site getName]

# tracks on the cell grid: 0.48 across and 0.42 up on every signal layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# macro rows from the top: band A between rows 1 and 2, the middle gap
# between rows 2 and 3, band B between rows 3 and 4. BAND_HEIGHTS, where set,
# gives band A, the middle gap and band B in um, row 2 and row 3 on the
# nearest row of sites; else the height that the rows leave is split equally.
set gap [expr { ($core_height - 4 * $macro_height) / 3.0 }]
if { [info exists ::env(BAND_HEIGHTS)] && $::env(BAND_HEIGHTS) != "" } {
  lassign $::env(BAND_HEIGHTS) band_a_height middle_height band_b_height
  if { abs($band_a_height + $middle_height + $band_b_height - ($core_height - 4 * $macro_height)) > $row_height } {
    error [format "floorplan: BAND_HEIGHTS add up to %.2f um, the macro rows leave %.2f um" \
      [expr { $band_a_height + $middle_height + $band_b_height }] [expr { $core_height - 4 * $macro_height }]]
  }
  set row_y [list \
    [expr { $core_y1 - $macro_height }] \
    [expr { $core_y0 + round(($core_height - 2 * $macro_height - $band_a_height) / $row_height) * $row_height }] \
    [expr { $core_y0 + round(($macro_height + $band_b_height) / $row_height) * $row_height }] \
    $core_y0]
} else {
  set row_y [list \
    [expr { $core_y1 - $macro_height }] \
    [expr { $core_y0 + round((2 * $macro_height + 2 * $gap) / $row_height) * $row_height }] \
    [expr { $core_y0 + round(($macro_height + $gap) / $row_height) * $row_height }] \
    $core_y0]
}
set halo $::env(MACRO_HALO)
set channel_x0 [expr { $core_x0 + $macro_width + $halo }]
set channel_x1 [expr { $core_x1 - $macro_width - $halo }]
set heights [list \
  [expr { [lindex $row_y 0] - [lindex $row_y 1] - $macro_height }] \
  [expr { [lindex $row_y 1] - [lindex $row_y 2] - $macro_height }] \
  [expr { [lindex $row_y 2] - [lindex $row_y 3] - $macro_height }]]
puts [format "floorplan: band A %.2f um, middle gap %.2f um, band B %.2f um between macro rows, channel %.2f um wide" \
  {*}$heights [expr { $channel_x1 - $channel_x0 }]]
if { [tcl::mathfunc::min {*}$heights] < 4 * $halo } {
  error "floorplan: the bands are too narrow for the macro halos"
}

# macros by store: store[0..2] current chroma, store[3..5] previous chroma, store[6..] luma
set store_names {}
foreach inst $macros {
  if { ![regexp {store\\?\[([0-9]+)\\?\]} [$inst getName] match index] } {
    error "floorplan: no store number in macro [$inst getName]"
  }
  if { $index < 3 } {
    set label C$index
  } elseif { $index < 6 } {
    set label P[expr { $index - 3 }]
  } else {
    set label L[expr { $index - 6 }]
  }
  dict set store_names $label $inst
}

set placed 0
foreach side {west east} slots [list $::env(MACRO_WEST) $::env(MACRO_EAST)] {
  if { $side == "west" } {
    set x $core_x0
  } else {
    set x [expr { $core_x1 - $macro_width }]
  }
  foreach label $slots y $row_y orient $::env(MACRO_ORIENT) {
    if { ![dict exists $store_names $label] } {
      puts "floorplan: no macro $label, its slot stays empty"
      continue
    }
    set inst [dict get $store_names $label]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
    puts [format "floorplan: %s %s at (%.2f, %.2f) %s" $label [$inst getName] $x $y $orient]
    incr placed
  }
}
if { $placed != [llength $macros] } {
  error "floorplan: [llength $macros] macros but $placed slots filled"
}
cut_rows -halo_width_x $halo -halo_width_y $halo
if { [llength [$block getRows]] == 0 } {
  error "floorplan: no rows left after cutting around the macros"
}

# frame-store bus: stage flops found from the ports, in bit order
set bus_in [lsort -dictionary [lmap port [get_ports $::env(PINS_NORTH)] { get_full_name $port }]]
set bus_out [lsort -dictionary [lmap port [get_ports $::env(PINS_SOUTH)] { get_full_name $port }]]
set bus_width [llength $bus_in]
if { $bus_width == 0 || [llength $bus_out] != $bus_width } {
  error "floorplan: $bus_width bus inputs on the north, [llength $bus_out] outputs on the south"
}
set stage_in {}
set stage_out {}
foreach port_in $bus_in port_out $bus_out {
  set flops {}
  foreach iterm [[[$block findBTerm $port_in] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] == "D" && ![[[$iterm getInst] getMaster] isBlock] } {
      lappend flops [$iterm getInst]
    }
  }
  set driver [[[$block findBTerm $port_out] getNet] getFirstOutput]
  if { [llength $flops] != 1 || $driver == "NULL" } {
    error "floorplan: $port_in does not reach $port_out through one flop of each stage"
  }
  lappend stage_in [lindex $flops 0]
  lappend stage_out [$driver getInst]
}

# bus pitch: whole Metal4 tracks, as wide as the channel allows
set vertical_layer [$tech findLayer $::env(PIN_LAYER_VERTICAL)]
set track [um [$vertical_layer getPitch]]
set bus_pitch [expr { floor(($channel_x1 - $channel_x0) / $bus_width / $track) * $track }]
set bus_span [expr { $bus_pitch * ($bus_width - 1) }]
set bus_x0 [expr { round(($channel_x0 + $channel_x1 - $bus_span) / 2.0 / $track) * $track }]
if { $bus_pitch < $track } {
  error "floorplan: the channel is too narrow for the bus"
}

# each stage a fenced region across the bus span, sized for the scan flops;
# the placer reads the group and the legaliser the region
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set flop_width [expr { [um [$scan_master getWidth]] + $::env(FLOP_PADDING_SITES) * $site_width }]
set region_x0 [expr { $core_x0 + floor(($bus_x0 - $core_x0) / $site_width) * $site_width }]
set region_x1 [expr { $core_x0 + ceil(($bus_x0 + $bus_span - $core_x0) / $site_width) * $site_width }]
set region_rows [expr { int(ceil($bus_width * $flop_width / \
  (($region_x1 - $region_x0) * $::env(BUS_STAGE_FILL)))) }]
foreach stage {1 2} flops [list $stage_in $stage_out] fraction $::env(BUS_STAGE_HEIGHTS) {
  set center [expr { $core_y0 + $fraction * $core_height }]
  set region_y0 [expr { $core_y0 + round(($center - $core_y0) / $row_height - $region_rows / 2.0) * $row_height }]
  set region_y1 [expr { $region_y0 + $region_rows * $row_height }]
  set region [odb::dbRegion_create $block bus_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $region_x0] [dbu $region_y0] [dbu $region_x1] [dbu $region_y1]
  set group [odb::dbGroup_create $block bus_stage$stage]
  $region addGroup $group
  foreach inst $flops {
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "floorplan: bus stage %d, %d flops in (%.2f %.2f) (%.2f %.2f), %d rows" \
    $stage [llength $flops] $region_x0 $region_y0 $region_x1 $region_y1 $region_rows]
}

# bus pins: fsw_in on the north over fsw_out on the south, bit 0 westmost
set pin_width [um [$vertical_layer getWidth]]
set pin_length [expr { max(2 * $pin_width, ceil([$vertical_layer getArea] / $pin_width * 100) / 100.0) }]
set x $bus_x0
foreach port_in $bus_in port_out $bus_out {
  place_pin -pin_name $port_in -layer $::env(PIN_LAYER_VERTICAL) \
    -location [list $x [expr { $die_y1 - $pin_length / 2 }]] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
  place_pin -pin_name $port_out -layer $::env(PIN_LAYER_VERTICAL) \
    -location [list $x [expr { $pin_length / 2 }]] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
  set x [expr { $x + $bus_pitch }]
}
puts [format "floorplan: bus pins from x %.2f at a pitch of %.2f um" $bus_x0 $bus_pitch]

# side pins in the bands that use them, each interface in bit order
set band_a [list [expr { [lindex $row_y 1] + $macro_height + $halo }] [expr { [lindex $row_y 0] - $halo }]]
set band_b [list [expr { [lindex $row_y 3] + $macro_height + $halo }] [expr { [lindex $row_y 2] - $halo }]]
set middle [list [expr { [lindex $row_y 2] + $macro_height + $halo }] [expr { [lindex $row_y 1] - $halo }]]
set constrained [concat $bus_in $bus_out]
foreach patterns [list $::env(PINS_WEST_UPPER) $::env(PINS_WEST_LOWER) $::env(PINS_WEST_MIDDLE) $::env(PINS_EAST_MIDDLE)] \
  edge {left left left right} span [list $band_a $band_b $middle $middle] {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if { [llength $ports] == 0 } {
      error "floorplan: pin pattern $pattern matches no port"
    }
    set interface {}
    foreach port $ports {
      lappend interface [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $interface]
  }
  lappend constrained {*}$names
  set range [format "%s:%.2f-%.2f" $edge {*}$span]
  set_io_pin_constraint -pin_names $names -region $range -group -order
  puts "floorplan: [llength $names] pins at $range"
}
if { [llength [lsort -unique $constrained]] != [llength [get_ports *]] } {
  error "floorplan: [llength [get_ports *]] ports, [llength [lsort -unique $constrained]] with a side"
}
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

report_design_area
write_db $::env(BUILD_DIR)/2_floorplan.odb
