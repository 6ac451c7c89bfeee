source [file dirname [info script]]/common.tcl
load_stage $::env(BUILD_DIR)/5_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD_DIR)/reports
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]
set video_chains 8
set strip_width [dbu 40]

proc driver_input { inst } {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# port behind a net, through buffers and clock gates
proc source_port { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set net [driver_input [$driver getInst]]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

# centre of an instance or a pin
proc location { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# serpentine through upright strips, west to east
proc serpentine { insts strip_width } {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set strip [expr { $x / $strip_width }]
    if { $strip % 2 } {
      set y [expr { -$y }]
    }
    lappend keyed [list $strip $y $x $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

# first stages of cup_sync and cup_reset_sync must not drive scan_out
proc first_stage { inst } {
  return [regexp {(^|\.)(sync_[a-z_]+|[a-z]+_reset)\.meta(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
}

# scan_out ties from the RTL
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [[[$driver getInst] getMaster] getName] != "sg13g2_tielo" } {
    error "stitch: [$bterm getName] is not tied low as the RTL leaves it"
  }
  odb::dbInst_destroy [$driver getInst]
}

# scan flops by clock domain
set flops [dict create clk_video {} clk_reg {} clk_fab {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] == "NULL" || [$master findMTerm CLK] == "NULL" } {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $flops $clock] } {
    error "stitch: [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst

  set net [[$inst findITerm SCE] getNet]
  set source [expr { $net == "NULL" ? "" : [source_port $net] }]
  if { $source != $::env(SCAN_ENABLE_PORT) } {
    error "stitch: the scan enable of [$inst getName] does not come from $::env(SCAN_ENABLE_PORT)"
  }
}
dict for {clock insts} $flops {
  puts "stitch: [llength $insts] flops on $clock"
}
set first_stages 0
foreach inst [concat {*}[dict values $flops]] {
  incr first_stages [first_stage $inst]
}
if { $first_stages == 0 } {
  error "stitch: no synchroniser first stage found by name"
}
puts "stitch: $first_stages synchroniser first stages"

# A synchroniser's first stage may feed its second stage and nothing else, so
# it goes into the chain just ahead of that stage, whose scan input it then
# shares with the functional input. Its partner is the one flop on its Q.
set partner [dict create]
foreach inst [concat {*}[dict values $flops]] {
  if { ![first_stage $inst] } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || [[lindex $loads 0] getMTerm] == "NULL" || \
       [[[lindex $loads 0] getMTerm] getName] != "D" } {
    error "stitch: first stage [$inst getName] drives [llength $loads] pins, not one second stage"
  }
  dict set partner [[[lindex $loads 0] getInst] getName] $inst
}
proc without_first_stages { insts } {
  set kept {}
  foreach inst $insts {
    if { ![first_stage $inst] } {
      lappend kept $inst
    }
  }
  return $kept
}
proc with_first_stages { order partner } {
  set full {}
  foreach inst $order {
    if { [dict exists $partner [$inst getName]] } {
      lappend full [dict get $partner [$inst getName]]
    }
    lappend full $inst
  }
  return $full
}
puts "stitch: [dict size $partner] first stages each go just ahead of their second stage"

# eight chains of clk_video and clk_reg flops in horizontal slices of equal
# count, and chain 8 of the clk_fab flops
set mixed {}
foreach inst [without_first_stages [concat [dict get $flops clk_video] [dict get $flops clk_reg]]] {
  lappend mixed [list [lindex [location $inst] 1] $inst]
}
set mixed [lsort -integer -index 0 $mixed]
set chains {}
set start 0
for { set chain 0 } { $chain < $video_chains } { incr chain } {
  set end [expr { ([llength $mixed] * ($chain + 1)) / $video_chains }]
  set members {}
  foreach entry [lrange $mixed $start [expr { $end - 1 }]] {
    lappend members [lindex $entry 1]
  }
  lappend chains $members
  set start $end
}
lappend chains [without_first_stages [dict get $flops clk_fab]]

# Each chain starts and ends in the clock of the most of its flops, because
# its scan ports are timed against that clock. Flops of another clock go in
# one run, where it costs the least wire; the bus stages and the reset
# synchroniser are kept apart in chain 8.
proc distance { first second } {
  lassign [location $first] x0 y0
  lassign [location $second] x1 y1
  return [expr { abs($x0 - $x1) + abs($y0 - $y1) }]
}

set ordered {}
set port_clocks {}
foreach members $chains {
  set clocks {}
  foreach inst $members {
    dict lappend clocks [source_port [[$inst findITerm CLK] getNet]] $inst
  }
  set main ""
  dict for {clock insts} $clocks {
    if { $main == "" || [llength $insts] > [llength [dict get $clocks $main]] } {
      set main $clock
    }
  }

  set groups {}
  foreach inst [dict get $clocks $main] {
    set group [$inst getGroup]
    dict lappend groups [expr { $group == "NULL" ? "" : [$group getName] }] $inst
  }
  set keyed {}
  dict for {group insts} $groups {
    set sum 0
    foreach inst $insts {
      incr sum [lindex [location $inst] 0]
    }
    lappend keyed [list [expr { $sum / [llength $insts] }] $group]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend order {*}[serpentine [dict get $groups [lindex $entry 1]] $strip_width]
  }

  dict for {clock insts} $clocks {
    if { $clock == $main } {
      continue
    }
    set run [serpentine $insts $strip_width]
    set best ""
    for { set index 0 } { $index < [llength $order] - 1 } { incr index } {
      set cost [expr { [distance [lindex $order $index] [lindex $run 0]] + \
                       [distance [lindex $run end] [lindex $order [expr { $index + 1 }]]] }]
      if { $best == "" || $cost < $best } {
        set best $cost
        set after $index
      }
    }
    set order [linsert $order [expr { $after + 1 }] {*}$run]
  }

  lappend ordered [with_first_stages $order $partner]
  lappend port_clocks $main
}

# stitch: Q to the next SCD, with a lockup latch where the clock changes
set latches 0
set hops {}
set list [open $reports/scan_chains.txt w]
puts $list "# chain position kind clock instance"
for { set chain 0 } { $chain < [llength $ordered] } { incr chain } {
  set order [lindex $ordered $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    error "stitch: no scan_in or scan_out for chain $chain"
  }

  # input buffer beside the pin
  lassign [location $in_port] pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master "scan_in${chain}_buffer"]
  [$buffer findITerm A] connect [$in_port getNet]
  set net [odb::dbNet_create $block "scan_in${chain}_buffered"]
  [$buffer findITerm X] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  set previous ""
  set driver $buffer
  set position 0
  foreach inst $order {
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [source_port $clock_net]
    if { $previous != "" && $clock != [source_port [[$previous findITerm CLK] getNet]] } {
      set previous_clock_net [[$previous findITerm CLK] getNet]
      set name scan_lockup_${chain}_$position
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $previous_clock_net
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      lassign [location $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      puts $list [format "%d %d latch %s %s" $chain $position [source_port $previous_clock_net] [$latch getName]]
      incr latches
      lappend hops [list $previous [$latch findITerm D]]
      set driver $latch
    }
    [$inst findITerm SCD] connect $net
    lappend hops [list $driver [$inst findITerm SCD]]
    puts $list [format "%d %d flop %s %s" $chain $position $clock [$inst getName]]
    set net [[$inst findITerm Q] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $net
    }
    set previous $inst
    set driver $inst
    incr position
  }

  # output buffer beside the pin
  lassign [location $out_port] pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect [$out_port getNet]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "stitch: chain %d, %d flops" $chain [llength $order]]
}
close $list
puts "stitch: $latches lockup latches"

# follow every chain from its port through buffers, as a shift would
proc scan_targets { net chain } {
  set targets {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "scan_out\[$chain\]" } {
        lappend targets [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if { $pin == "SCD" || ($pin == "D" && [$master getName] == "sg13g2_dllrq_1") } {
        lappend targets [list pin $iterm]
      } elseif { $pin == "A" && [string match sg13g2_buf_* [$master getName]] } {
        set output [[[$iterm getInst] findITerm X] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return $targets
}

proc trace_chain { block chain } {
  set net [$block findNet "scan_in\[$chain\]"]
  set elements {}
  while { 1 } {
    set targets [scan_targets $net $chain]
    if { [llength $targets] != 1 } {
      error "stitch: chain $chain has [llength $targets] scan loads at net [$net getName] after [llength $elements] cells"
    }
    lassign [lindex $targets 0] kind target
    if { $kind == "port" } {
      return $elements
    }
    set inst [$target getInst]
    lappend elements $inst
    set net [[$inst findITerm Q] getNet]
    if { [llength $elements] > [llength [$block getInsts]] } {
      error "stitch: chain $chain loops"
    }
  }
}

# A hop between two chain slices or bus stages can run several hundred um on
# one layer, which breaks the antenna rule at the scan input. Each hop over
# 300 um gets a buffer every 250 um along it. A first stage keeps its one load.
set hop_buffers 0
foreach hop $hops {
  lassign $hop source load
  if { [first_stage $source] } {
    continue
  }
  lassign [location $source] x0 y0
  lassign [location [$load getInst]] x1 y1
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { $length / [dbu 250] }]
  if { $length <= [dbu 300] } {
    continue
  }
  set net [$load getNet]
  $load disconnect
  for { set step 1 } { $step <= $count } { incr step } {
    set name scan_hop_$hop_buffers
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr { $x0 + ($x1 - $x0) * $step / ($count + 1) }] \
      [expr { $y0 + ($y1 - $y0) * $step / ($count + 1) }]
    $buffer setPlacementStatus PLACED
    incr hop_buffers
  }
  $load connect $net
}
puts "stitch: $hop_buffers buffers on long scan hops"

# legalise the new cells and buffer the long scan wires
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# chains as stitched, a lockup latch of the launching clock at each change,
# and no chain ends on a first stage
for { set chain 0 } { $chain < [llength $ordered] } { incr chain } {
  set flops {}
  set latch ""
  set clock ""
  foreach inst [trace_chain $block $chain] {
    if { [$inst findITerm GATE_N] != "NULL" } {
      set latch [source_port [[$inst findITerm GATE_N] getNet]]
      if { $latch != $clock } {
        error "stitch: lockup latch [$inst getName] in chain $chain is clocked by $latch after a $clock flop"
      }
      continue
    }
    set current [source_port [[$inst findITerm CLK] getNet]]
    if { $clock != "" && $current != $clock && $latch == "" } {
      error "stitch: chain $chain passes from $clock to $current at [$inst getName] without a lockup latch"
    }
    set clock $current
    set latch ""
    lappend flops $inst
  }
  if { $flops != [lindex $ordered $chain] } {
    error "stitch: chain $chain shifts through [llength $flops] flops, not the [llength [lindex $ordered $chain]] stitched"
  }
  if { [first_stage [lindex $flops end]] } {
    error "stitch: chain $chain ends on the first stage [[lindex $flops end] getName]"
  }
  for { set index 0 } { $index < [llength $flops] } { incr index } {
    set inst [lindex $flops $index]
    if { [first_stage $inst] } {
      set next [lindex $flops [expr { $index + 1 }]]
      set loads {}
      set nets [list [[$inst findITerm Q] getNet]]
      while { [llength $nets] } {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if { [llength [$net getBTerms]] } {
          lappend loads port
        }
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set load [$iterm getInst]
          if { [string match sg13g2_buf_* [[$load getMaster] getName]] } {
            lappend nets [[$load findITerm X] getNet]
          } else {
            lappend loads [$load getName]
          }
        }
      }
      if { ![dict exists $partner [$next getName]] || [dict get $partner [$next getName]] != $inst || \
           [lsort -unique $loads] != [list [$next getName]] } {
        error "stitch: first stage [$inst getName] in chain $chain feeds [lsort -unique $loads], not only its second stage"
      }
    }
  }
  foreach end [list [lindex $flops 0] [lindex $flops end]] {
    if { [source_port [[$end findITerm CLK] getNet]] != [lindex $port_clocks $chain] } {
      error "stitch: chain $chain ends on [$end getName], which is not on [lindex $port_clocks $chain]"
    }
  }
}
puts "stitch: every chain traced from scan_in to scan_out"
report_design_area

write_db $::env(BUILD_DIR)/6_stitch.odb
