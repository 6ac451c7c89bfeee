source [file dirname [info script]]/common.tcl
load_stage $::env(BUILD_DIR)/6_stitch.odb

# clock nets are routed on Metal4 and Metal5 only, where the long branches
# have a quarter of the average resistance that the estimate takes otherwise
set_wire_rc -clock -layer Metal4

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD_DIR)/reports
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc late { iterm } {
  return [get_property [pin $iterm] arrival_max_rise]
}

proc early { iterm } {
  return [get_property [pin $iterm] arrival_min_rise]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc add_buffer { master net name x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $output
}

# macro clock pins stay off the tree until it is built
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      error "cts: [$inst getName]/$name is not connected"
    }
    lappend macro_pins [list $inst $iterm $net]
    $iterm disconnect
  }
}
set macro_nets [lsort -unique [lmap entry $macro_pins { [lindex $entry 2] getName }]]
puts "cts: [llength $macro_pins] macro clock pins taken off [join $macro_nets {, }]"

# clk_fab trunk: sg13g2_buf_16 about every 400 um from the pin east along the
# middle gap, then north and south to a tap beside each bus stage
set trunk_master [$db findMaster sg13g2_buf_16]
set spacing [dbu 400]
set fab_port [$block findBTerm clk_fab]
set fab_net [$fab_port getNet]
lassign [center [$fab_port getBBox]] pin_x pin_y

set stages {}
foreach region [$block getRegions] {
  lassign [center [lindex [$region getBoundaries] 0]] x y
  dict set stages [$region getName] [list $x $y [lindex [$region getBoundaries] 0]]
}
set branch_x 0
dict for {name stage} $stages {
  incr branch_x [lindex $stage 0]
}
set branch_x [expr { $branch_x / [dict size $stages] }]

set net $fab_net
set x [expr { [$core xMin] + [$trunk_master getWidth] }]
set index 0
while { 1 } {
  set net [add_buffer $trunk_master $net clk_fab_trunk_$index $x $pin_y]
  incr index
  if { $x >= $branch_x } {
    break
  }
  set x [expr { min($x + $spacing, $branch_x) }]
}
set branch_net $net

set taps {}
dict for {name stage} $stages {
  lassign $stage x y box
  if { $y > $pin_y } {
    set tap_y [expr { [$box yMin] - 2 * $row_height }]
    set step $spacing
  } else {
    set tap_y [expr { [$box yMax] + 2 * $row_height }]
    set step [expr { -$spacing }]
  }
  set net $branch_net
  set y [expr { $pin_y + $step }]
  while { abs($tap_y - $pin_y) > abs($y - $pin_y) } {
    set net [add_buffer $trunk_master $net clk_fab_trunk_$index $branch_x $y]
    incr index
    set y [expr { $y + $step }]
  }
  dict set taps $name [add_buffer $trunk_master $net ${name}_tap $branch_x $tap_y]
  puts [format "cts: clk_fab tap of %s at (%s, %s)" $name [um $branch_x] [um $tap_y]]
}

# each flop to the tap of its stage; the reset synchroniser to the nearer tap
set moved 0
foreach iterm [$fab_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isOutputSignal] || [string match clk_fab_trunk_* [$inst getName]] } {
    continue
  }
  set group [$inst getGroup]
  if { $group != "NULL" && [dict exists $taps [$group getName]] } {
    set tap [dict get $taps [$group getName]]
  } else {
    lassign [center [$inst getBBox]] x y
    set nearest ""
    dict for {name stage} $stages {
      set distance [expr { abs([lindex $stage 0] - $x) + abs([lindex $stage 1] - $y) }]
      if { $nearest == "" || $distance < $nearest } {
        set nearest $distance
        set tap [dict get $taps $name]
      }
    }
  }
  $iterm disconnect
  $iterm connect $tap
  incr moved
}
puts "cts: clk_fab trunk of $index repeaters, $moved flops moved to the taps"

# trees below the ports, the clock gates and the clk_fab taps
set tree_nets {}
foreach port {clk_video clk_reg} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated != "NULL" && [$gated getNet] != "NULL" } {
    lappend tree_nets [[$gated getNet] getName]
  }
}
dict for {name net} $taps {
  lappend tree_nets [$net getName]
}
puts "cts: trees for $tree_nets"

detailed_placement
clock_tree_synthesis -clk_nets [join $tree_nets] \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -distance_between_buffers 200 \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# The tree builder leaves up to 32 loads on the roots of small trees, over
# the library's fanout limit of 8. Such loads are split by place into groups
# of at most 8, each behind a buffer of its own.
proc tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk_video clk_reg clk_fab} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set found {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      foreach output {X GCLK} {
        set next [[$iterm getInst] findITerm $output]
        if { $next != "NULL" && [$next getNet] != "NULL" } {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

proc split_by_place { iterms limit } {
  if { [llength $iterms] <= $limit } {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set across [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set up [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lmap entry [lsort -integer -index [expr { $across >= $up ? 0 : 1 }] $keyed] { lindex $entry 2 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_place [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [split_by_place [lrange $sorted $half end] $limit]]
}

set fanout_master [$db findMaster sg13g2_buf_8]
set fanout_buffers 0
foreach net [tree_nets] {
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] <= 8 } {
      break
    }
    foreach group [split_by_place $loads 8] {
      set xs {}
      set ys {}
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set output [add_buffer $fanout_master $net clock_fanout_$fanout_buffers \
        [expr { round([mean $xs]) }] [expr { round([mean $ys]) }]]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      incr fanout_buffers
    }
  }
}
puts "cts: $fanout_buffers buffers keep the clock fanout within 8"
estimate_parasitics -placement

# registers by the start of their tree: a clock gate's clock pin, or the
# root buffer on the port
proc tree_entry { iterm } {
  set entry $iterm
  set net [$iterm getNet]
  while { [llength [$net getBTerms]] == 0 } {
    set inst [[$net getFirstOutput] getInst]
    if { [$inst findITerm GCLK] != "NULL" } {
      return [$inst findITerm CLK]
    }
    set entry [$inst findITerm A]
    set net [$entry getNet]
  }
  return $entry
}

proc trees { clock } {
  set trees {}
  foreach cell [all_registers -cells -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![[$inst getMaster] isBlock] } {
      set iterm [$inst findITerm CLK]
      dict lappend trees [tree_entry $iterm] $iterm
    }
  }
  return $trees
}

# registers beside a macro: those that drive its inputs or take its outputs
proc pin_registers { macro } {
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set driver [$net getFirstOutput]
      if { $driver != "NULL" && [[$driver getInst] findITerm SCD] != "NULL" } {
        dict set registers [[$driver getInst] findITerm CLK] 1
      }
    } else {
      foreach load [$net getITerms] {
        if { [[$load getMTerm] getName] == "D" && [[$load getInst] findITerm SCD] != "NULL" } {
          dict set registers [[$load getInst] findITerm CLK] 1
        }
      }
    }
  }
  return [dict keys $registers]
}

proc lead { macro } {
  set registers [pin_registers $macro]
  set clock_pin [$macro findITerm A_CLK]
  return [list \
    [expr { [mean [lmap register $registers { late $register }]] - [late $clock_pin] }] \
    [expr { [mean [lmap register $registers { early $register }]] - [early $clock_pin] }]]
}

# A chain of buffers ahead of an entry pin delays everything behind it. The
# first buffer measures the step, the rest are added at once and the last
# one is trimmed.
set chain_master [$db findMaster sg13g2_buf_2]
set chained 0
proc lengthen { entry count } {
  global chain_master chained
  lassign [center [[$entry getInst] getBBox]] x y
  for { set index 0 } { $index < $count } { incr index } {
    set net [add_buffer $chain_master [$entry getNet] clock_balance_$chained $x $y]
    $entry disconnect
    $entry connect $net
    incr chained
  }
  estimate_parasitics -placement
}

proc delay_to { entry sinks target } {
  set arrival [mean [lmap sink $sinks { late $sink }]]
  if { $target - $arrival < 0.05 } {
    return $arrival
  }
  lengthen $entry 1
  set next [mean [lmap sink $sinks { late $sink }]]
  set step [expr { $next - $arrival }]
  if { $step <= 0.0 } {
    error "cts: a buffer at [[$entry getInst] getName] did not delay its tree"
  }
  set arrival $next
  for { set round 0 } { $round < 3 && $target - $arrival > $step / 2 } { incr round } {
    lengthen $entry [expr { max(1, round(($target - $arrival) / $step)) }]
    set arrival [mean [lmap sink $sinks { late $sink }]]
  }
  return $arrival
}

# macro clock branch: from the store clock gate's output to one buffer at the
# clock pins of each macro, through a buffer for each column and half
set macro_net [lindex $macro_pins 0 2]
foreach entry $macro_pins {
  if { [lindex $entry 2] != $macro_net } {
    error "cts: the macros are clocked from several nets"
  }
}
set gate [[$macro_net getFirstOutput] getInst]
set store_entries {}
foreach iterm [$macro_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend store_entries $iterm
  }
}
lassign [center [$gate getBBox]] gate_x gate_y
set branch_master [$db findMaster sg13g2_buf_16]
set leaf_master [$db findMaster sg13g2_buf_8]
set root_net [add_buffer $branch_master $macro_net macro_clock_root $gate_x $gate_y]

set halo [dbu $::env(MACRO_HALO)]
set core_x [lindex [center $core] 0]
set columns {}
foreach entry $macro_pins {
  lassign $entry inst iterm
  lassign [$iterm getAvgXY] found x y
  dict lappend columns [expr { $x < $core_x ? "west" : "east" }] $inst
}
set macros {}
dict for {side members} $columns {
  # by name: a list of database handles sorts by their addresses, which
  # differ from run to run, and the order decides the buffers' creation order
  set members [lmap name [lsort -unique [lmap inst $members { $inst getName }]] { $block findInst $name }]
  set pins {}
  foreach inst $members {
    set xs {}
    set ys {}
    foreach name {A_CLK B_CLK} {
      lassign [[$inst findITerm $name] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    dict set pins $inst [list [expr { round([mean $xs]) }] [expr { round([mean $ys]) }]]
  }
  set column_x [expr { round([mean [lmap inst $members { lindex [dict get $pins $inst] 0 }]]) }]
  set column_net [add_buffer $branch_master $root_net macro_clock_$side $column_x $gate_y]
  foreach half {upper lower} {
    set group {}
    foreach inst $members {
      if { ($half == "upper") == ([lindex [dict get $pins $inst] 1] > $gate_y) } {
        lappend group $inst
      }
    }
    if { [llength $group] == 0 } {
      continue
    }
    set half_y [expr { round([mean [lmap inst $group { lindex [dict get $pins $inst] 1 }]]) }]
    set half_net [add_buffer $branch_master $column_net macro_clock_${side}_$half $column_x $half_y]
    foreach inst $group {
      lassign [dict get $pins $inst] x y
      set box [$inst getBBox]
      if { $y < ([$box yMin] + [$box yMax]) / 2 } {
        set y [expr { [$box yMin] - $halo - $row_height }]
      } else {
        set y [expr { [$box yMax] + $halo + $row_height }]
      }
      regexp {store\\?\[([0-9]+)\\?\]} [$inst getName] match index
      set leaf_net [add_buffer $leaf_master $half_net macro_clock_store$index $x $y]
      foreach name {A_CLK B_CLK} {
        [$inst findITerm $name] connect $leaf_net
      }
      lappend macros $inst
    }
  }
}
estimate_parasitics -placement

# The macros must lead the registers beside them by 0.6 to 0.9 ns. The store
# registers' tree is lengthened below the gate until the mean lead is 0.7 ns,
# which leaves room for legalisation, and a macro still over 0.9 ns gets
# buffers ahead of its own leaf.
set lead_min 0.6
set lead_max 0.9
set lead_target 0.7
set store_sinks {}
dict for {entry sinks} [trees clk_video] {
  if { [$entry getInst] == $gate } {
    set store_sinks $sinks
  }
}
if { [llength $store_entries] != 1 } {
  error "cts: the store clock gate drives [llength $store_entries] trees besides the macro branch"
}
set lengthen_by [expr { $lead_target - [mean [lmap macro $macros { lindex [lead $macro] 0 }]] }]
set before [mean [lmap sink $store_sinks { late $sink }]]
set after [delay_to [lindex $store_entries 0] $store_sinks [expr { $before + $lengthen_by }]]
puts [format "cts: store registers from %.3f to %.3f ns mean arrival" $before $after]
proc trim_leads { macros } {
  global lead_min lead_max
  set added 0
  foreach macro $macros {
    set leaf [[[[$macro findITerm A_CLK] getNet] getFirstOutput] getInst]
    set entry [$leaf findITerm A]
    for { set round 0 } { $round < 10 && [lindex [lead $macro] 0] > $lead_max } { incr round } {
      lengthen $entry 1
      incr added
    }
    lassign [lead $macro] slow fast
    puts [format "cts: %s leads its registers by %.3f ns (slow), %.3f ns (fast)" [$macro getName] $slow $fast]
    if { $slow < $lead_min } {
      puts "cts: warning, [$macro getName] leads by less than $lead_min ns"
    }
  }
  return $added
}
trim_leads $macros

# The other trees of clk_video meet the store registers 0.15 ns late, which
# the read-register paths into the datapath need and the paths into the store
# registers can spare. The two trees of clk_reg meet at the later one.
set store_arrival [mean [lmap sink $store_sinks { late $sink }]]
foreach clock {clk_video clk_reg} {
  set trees [trees $clock]
  if { $clock == "clk_video" } {
    set target [expr { $store_arrival + 0.15 }]
  } else {
    set target 0.0
    dict for {entry sinks} $trees {
      set target [expr { max($target, [mean [lmap sink $sinks { late $sink }]]) }]
    }
  }
  dict for {entry sinks} $trees {
    if { [$entry getInst] == $gate } {
      continue
    }
    set before [mean [lmap sink $sinks { late $sink }]]
    set after [delay_to $entry $sinks $target]
    puts [format "cts: %s tree at %s, %d registers, mean arrival %.3f ns, now %.3f ns" \
      $clock [[$entry getInst] getName] [llength $sinks] $before $after]
  }
}
puts "cts: $chained buffers lengthen the trees"

# legalise the tree, and trim the leads again where it moved them
detailed_placement
estimate_parasitics -placement
if { [trim_leads $macros] > 0 } {
  detailed_placement
  estimate_parasitics -placement
}

# timing from here on counts from the built tree
set ::clock_tree_built 1
read_constraints
repair_timing -setup -verbose

# scan_en is released for hold repair, so that the shift paths between
# neighbouring flops are repaired too
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05 -verbose
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![dict exists $before [$inst getName]] && [string match sg13g2_buf_* [$master getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports: clocks
set summary [open $reports/7_cts_clocks.txt w]
puts $summary "clock      tree                                  registers  late mean  late spread  early mean  early spread"
foreach clock {clk_video clk_fab clk_reg} {
  set trees {}
  foreach cell [all_registers -cells -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![[$inst getMaster] isBlock] } {
      set iterm [$inst findITerm CLK]
      dict lappend trees all $iterm
      dict lappend trees [[[tree_entry $iterm] getInst] getName] $iterm
    }
  }
  dict for {tree sinks} $trees {
    set lates [lmap sink $sinks { late $sink }]
    set earlies [lmap sink $sinks { early $sink }]
    set line [format "%-10s %-38s %9d  %9.3f  %11.3f  %10.3f  %12.3f" $clock $tree [llength $sinks] \
      [mean $lates] [expr { [tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates] }] \
      [mean $earlies] [expr { [tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies] }]]
    puts $summary $line
    puts "cts: $line"
    if { $clock == "clk_fab" && $tree == "all" } {
      set fab_insertion [tcl::mathfunc::max {*}$lates]
    }
  }
}
puts $summary [format "\nclk_fab insertion delay %.3f ns at the slow corner (limit 2.7)" $fab_insertion]
if { $fab_insertion > 2.7 } {
  puts "cts: warning, clk_fab insertion delay $fab_insertion ns is over 2.7 ns"
}

puts $summary "\nmacro                                         registers  lead slow  lead fast"
foreach macro $macros {
  lassign [lead $macro] slow fast
  set line [format "%-45s %9d  %9.3f  %9.3f" [$macro getName] [llength [pin_registers $macro]] $slow $fast]
  puts $summary $line
  puts "cts: $line"
}
close $summary

# reports: timing per clock and corner, with scan_en free as repaired and held low as in use
proc timing_summary { file label delays } {
  puts $file "\n$label"
  puts $file "clock      corner  [join [lmap delay $delays { format "%-10s %-11s" "[dict get {max setup min hold} $delay] WNS" TNS }]]"
  foreach clock [all_clocks] {
    foreach corner {slow fast} {
      set line [format "%-10s %-6s" [get_name $clock] $corner]
      foreach delay $delays {
        set worst ""
        set total 0.0
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -to $clock \
                        -group_path_count 100000 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if { $worst == "" || $slack < $worst } {
            set worst $slack
          }
          if { $slack < 0 } {
            set total [expr { $total + $slack }]
          }
        }
        append line [format " %10.3f %11.3f" $worst $total]
      }
      puts $file $line
      puts "cts: $line"
    }
  }
}
set summary [open $reports/7_cts_timing.txt w]
timing_summary $summary "functional, scan_en low" {max min}
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
timing_summary $summary "hold with scan_en free, as repaired" {min}
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]

# reports: area
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    incr cell_count
  }
}
set line [format "%d hold buffers, %.0f um2, %.2f%% of %.0f um2 cell area (limit 8%%); %d cells" \
  $hold_count $hold_area [expr { 100.0 * $hold_area / $cell_area }] $cell_area $cell_count]
puts $summary "\n$line"
puts "cts: $line"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_cts_electrical.rpt
report_design_area

write_db $::env(BUILD_DIR)/7_cts.odb
