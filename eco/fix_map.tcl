proc fail { message } {
  puts "FAIL fix_map: $message"
  exit 1
}

foreach name {FIX_DB FIX_PATCH FIX_OUT FIX_TABLE FIX_NETS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
if { [catch { read_db $::env(FIX_DB) } message] } {
  fail "$::env(FIX_DB) does not read: $message"
}
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]

proc um { value } {
  return [format %.1f [expr { $value / $::micron }]]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# names as the database spells them: brackets of a flat name are escaped
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

proc drivers { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      incr count
    }
  }
  return $count
}

proc is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_tie { net } {
  foreach iterm [drivers $net] {
    if { [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# centre of the pins on a net
proc net_centre { net } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] px py
    incr x $px
    incr y $py
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr count
  }
  if { $count == 0 } {
    return ""
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# the port a clock net comes from, through the tree's buffers
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set drivers [drivers $net]
    if { [llength $drivers] != 1 || ![is_buffer [[lindex $drivers 0] getInst]] } {
      return ""
    }
    set net [[[[lindex $drivers 0] getInst] findITerm A] getNet]
  }
  return ""
}

# every net of a buffered tree, from any of its nets
proc buffer_tree { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set drivers [drivers $net]
    if { [llength $drivers] != 1 || ![is_buffer [[lindex $drivers 0] getInst]] } {
      break
    }
    set net [[[[lindex $drivers 0] getInst] findITerm A] getNet]
  }
  set tree [list $net]
  for { set index 0 } { $index < [llength $tree] } { incr index } {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_buffer $inst] } {
        set output [[$inst findITerm X] getNet]
        if { $output != "NULL" && $output ni $tree } {
          lappend tree $output
        }
      }
    }
  }
  return $tree
}

# instances by name with the escapes taken out, for the hooks
set by_plain [dict create]
foreach inst [$block getInsts] {
  dict lappend by_plain [plain [$inst getName]] $inst
}

proc find_inst { pattern pin } {
  set found {}
  dict for {name insts} $::by_plain {
    if { [regexp $pattern $name] } {
      foreach inst $insts {
        if { [$inst findITerm $pin] != "NULL" } {
          lappend found $inst
        }
      }
    }
  }
  if { [llength $found] != 1 } {
    fail "hook: [llength $found] instances with pin $pin match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    fail "hook: [$inst getName]/$pin has no net"
  }
  return $net
}

# a port's net inside its buffer: the input buffer's output, the output
# buffer's input
proc port_tap { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm == "NULL" } {
    fail "hook: no port $name"
  }
  set net [$bterm getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    if { [is_buffer [$iterm getInst]] } {
      lappend buffers [$iterm getInst]
    }
  }
  if { [llength $buffers] != 1 } {
    fail "hook: port $name has [llength $buffers] buffers"
  }
  set buffer [lindex $buffers 0]
  return [pin_net $buffer [expr { [$bterm getIoType] == "INPUT" ? "X" : "A" }]]
}

# patch netlist
set channel [open $::env(FIX_PATCH)]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
if { ![regexp {\mmodule\s+cup_revb_patch\M} $text] } {
  fail "$::env(FIX_PATCH) holds no module cup_revb_patch"
}
if { [regexp {\m(input|output)\s*\[} $text] } {
  fail "$::env(FIX_PATCH) has bus ports; write it after splitnets -ports"
}
set ports [dict create]
foreach {match direction name} [regexp -all -inline {\m(input|output)\s+(\\\S+|\w+)\s*;} $text] {
  dict set ports [plain $name] $direction
}
set cells [dict create]
foreach {match master name body} [regexp -all -inline {\m(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^\s)]+)\s*\)} $body] {
    dict set pins $pin [plain $net]
  }
  dict set cells [plain $name] [dict create master $master pins $pins]
}
if { [dict size $cells] == 0 } {
  fail "$::env(FIX_PATCH) holds no cell"
}

# instances as they stand, to prove at the end that none changed
proc placement { } {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set before [placement]

# hooks
set rdata_flops {}
foreach bit {0 1 2 3} {
  lappend rdata_flops [find_inst "^regs\\.reg_rdata\\\[$bit\\\](\\\$|$)" D]
}
set hooks [dict create]
set clocks {clk_reg clk_reg clk_video clk_video}
foreach name {reg_req reg_we reg_ack} {
  dict set hooks $name [port_tap $name]
}
foreach bit {2 3 4 5 6 7} {
  dict set hooks reg_addr\[$bit\] [port_tap reg_addr\[$bit\]]
}

# the request as the register side took it, one edge after sampling
dict set hooks taken [pin_net [find_inst {^regs\.taken(\$|$)} Q] Q]
dict set hooks taken_we [pin_net [find_inst {^regs\.taken_we(\$|$)} Q] Q]
foreach bit {2 3 4 5 6 7} {
  dict set hooks taken_addr\[$bit\] [pin_net [find_inst "^regs\\.taken_addr\\\[$bit\\\](\\\$|$)" Q] Q]
}
foreach bit {2 3} {
  dict set hooks taken_data\[$bit\] [pin_net [find_inst "^regs\\.taken_data\\\[$bit\\\](\\\$|$)" Q] Q]
}

# The register side's clocked reset drives the whole file, so the patch
# takes the net of its tree with the fewest loads.
set lightest ""
foreach net [buffer_tree [pin_net [find_inst {^reg_reset\.sync_srst\.q(\$|$)} Q] Q]] {
  if { $lightest == "" || [loads $net] < [loads $lightest] } {
    set lightest $net
  }
}
dict set hooks srst_reg_n $lightest
dict set hooks config_send [pin_net [find_inst {^regs\.gate_config_hold\.} GATE] GATE]
dict set hooks config_take [pin_net [find_inst {^regs\.gate_pending\.} GATE] GATE]
dict set hooks settings_load [pin_net [find_inst {^field_ctrl\.settings_gate\.} GATE] GATE]

# the video reset: the tree of a flop behind the pending copy's clock gate
set reset_trees [dict create]
set pending_gate [find_inst {^regs\.gate_pending\.} GCLK]
set video_flop ""
foreach net [buffer_tree [pin_net $pending_gate GCLK]] {
  foreach iterm [$net getITerms] {
    set reset [[$iterm getInst] findITerm RESET_B]
    if { $video_flop == "" && [$iterm isInputSignal] && $reset != "NULL" && [$reset getNet] != "NULL" \
           && ![is_tie [$reset getNet]] } {
      set video_flop [$iterm getInst]
    }
  }
}
if { $video_flop == "" } {
  fail "hook: no reset flop behind [$pending_gate getName]"
}
dict set reset_trees rst_video_n [buffer_tree [pin_net $video_flop RESET_B]]

# every patch port has a hook, and every hook a port
set expected [concat [dict keys $hooks] {clk_reg clk_video rst_video_n read_flag_raw mix_flag} \
  {rdata_d_old[0] rdata_d_old[1] rdata_d_old[2] rdata_d_old[3]} \
  {rdata_d_new[0] rdata_d_new[1] rdata_d_new[2] rdata_d_new[3]}]
foreach name [dict keys $ports] {
  if { $name ni $expected } {
    fail "patch port $name has no hook"
  }
}
foreach name $expected {
  if { ![dict exists $ports $name] } {
    fail "hook $name is not a port of the patch"
  }
}

# spares, free where no output is connected
set spares [dict create]
set islands [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_.+)_[a-z]+[0-9]*$} [$inst getName] match island] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { $master in {sg13g2_tielo sg13g2_tiehi sg13g2_antennanp} } {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set free 0
    }
  }
  set clock ""
  if { [$inst findITerm CLK] != "NULL" } {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
  }
  dict set spares [$inst getName] [dict create inst $inst island $island master $master \
    free $free clock $clock place [centre $inst]]
  dict lappend islands $island [$inst getName]
}
if { [dict size $spares] == 0 } {
  fail "no spare cell in $::env(FIX_DB)"
}

# spares that an earlier attempt left out
if { [info exists ::env(FIX_AVOID)] && $::env(FIX_AVOID) != "" } {
  if { [catch { open $::env(FIX_AVOID) } channel] } {
    fail "$::env(FIX_AVOID) does not open"
  }
  foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if { $name == "" } {
      continue
    }
    if { ![dict exists $spares $name] } {
      fail "$name in $::env(FIX_AVOID) is not a spare cell"
    }
    dict set spares $name free 0
  }
  close $channel
}

# split nets: the flag's driver moves to a net of its own and the patch
# drives the old net; each read data D pin moves to a net that the patch drives
set changed {}
set created {}
proc new_net { name } {
  if { [$::block findNet $name] != "NULL" } {
    fail "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::created $net
  lappend ::changed $net
  return $net
}

proc move { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    set protected [$old isDoNotTouch]
    if { $protected && ![is_tie $old] } {
      fail "[pin_name $iterm] is on dont_touch net [$old getName]"
    }
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $protected
    if { $old ni $::changed } {
      lappend ::changed $old
    }
  }
  if { [$net isDoNotTouch] } {
    fail "[$net getName] is dont_touch"
  }
  $iterm connect $net
  if { $net ni $::changed } {
    lappend ::changed $net
  }
}

set flag [$block findNet detect.read_flag]
if { $flag == "NULL" } {
  fail "hook: no net detect.read_flag"
}
set flag_driver [drivers $flag]
if { [llength $flag_driver] != 1 } {
  fail "hook: detect.read_flag has [llength $flag_driver] drivers"
}
set raw [new_net revb.read_flag_raw]
move [lindex $flag_driver 0] $raw
dict set hooks read_flag_raw $raw
dict set hooks mix_flag $flag
foreach flop $rdata_flops bit {0 1 2 3} {
  set old [pin_net $flop D]
  dict set hooks rdata_d_old\[$bit\] $old
  set new [new_net revb.rdata_d_new_$bit]
  move [$flop findITerm D] $new
  dict set hooks rdata_d_new\[$bit\] $new
}

# Patch nets by name: hooks, then new nets. A register's output keeps the
# name that revision B's synthesis gives it, so that equivalence pairs it.
proc patch_net { name } {
  if { [dict exists $::hooks $name] } {
    return [dict get $::hooks $name]
  }
  if { ![dict exists $::nets $name] } {
    if { [string first . $name] > 0 } {
      dict set ::nets $name [new_net [db_name $name]]
    } else {
      regsub -all {^_|_$} $name {} stem
      dict set ::nets $name [new_net revb.[db_name [expr { [string is digit $stem] ? "n$stem" : $name }]]]
    }
  }
  return [dict get $::nets $name]
}
set nets [dict create]

proc is_constant { name } {
  return [regexp {^1'[bh]([01])$} $name]
}

# Each patch cell goes to the nearest free spare of its master, the cells
# with the most placed neighbours first. Hook nets stand at the centre of
# their pins, patch nets at the spares already chosen.
set mapping [dict create]
set unmapped [lsort [dict keys $cells]]
while { [llength $unmapped] } {
  set best ""
  set best_known -1
  foreach cell $unmapped {
    set points {}
    dict for {pin name} [dict get $cells $cell pins] {
      if { [is_constant $name] || $name in {clk_reg clk_video rst_video_n} } {
        continue
      }
      if { [dict exists $hooks $name] } {
        set point [net_centre [dict get $hooks $name]]
        if { $point != "" } {
          lappend points $point
        }
        continue
      }
      dict for {other spare} $mapping {
        if { $name in [dict values [dict get $cells $other pins]] } {
          lappend points [dict get $spares $spare place]
        }
      }
    }
    if { [llength $points] > $best_known } {
      set best $cell
      set best_known [llength $points]
      set best_points $points
    }
  }
  if { $best_known == 0 } {
    fail "patch cell $best joins no hook and no placed cell"
  }
  set x 0
  set y 0
  foreach point $best_points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set target [list [expr { $x / $best_known }] [expr { $y / $best_known }]]
  set master [dict get $cells $best master]
  set clock ""
  if { [dict exists $cells $best pins CLK] } {
    set clock [dict get $cells $best pins CLK]
  }
  set chosen ""
  dict for {spare properties} $spares {
    if { ![dict get $properties free] || [dict get $properties master] != $master \
           || [dict get $properties clock] != $clock } {
      continue
    }
    set gap [distance $target [dict get $properties place]]
    if { $chosen == "" || $gap < $chosen_gap } {
      set chosen $spare
      set chosen_gap $gap
    }
  }
  if { $chosen == "" } {
    fail "no free spare $master [expr { $clock == "" ? "" : "on $clock " }]left for patch cell $best"
  }
  dict set spares $chosen free 0
  dict set mapping $best $chosen
  set unmapped [lsearch -all -inline -exact -not $unmapped $best]
}

# The first choices take the nearest islands from later cells, so cells then
# move or swap while that shortens the patch's wiring. A net is costed as the
# rectilinear spanning tree over its patch pins, joined to its pins already in
# the design, which count as one. The half-perimeter of a hook net would not
# see a patch pin anywhere inside that net's box.
set fixed [dict create]
set members [dict create]
dict for {cell properties} $cells {
  dict for {pin name} [dict get $properties pins] {
    if { [is_constant $name] || $name in {clk_reg clk_video rst_video_n} } {
      continue
    }
    if { ![dict exists $members $name] || $cell ni [dict get $members $name] } {
      dict lappend members $name $cell
    }
    if { [dict exists $hooks $name] } {
      set points {}
      foreach iterm [[dict get $hooks $name] getITerms] {
        lappend points [centre [$iterm getInst]]
      }
      dict set fixed $name $points
    }
  }
}

# gap from each spare to the nearest pin a hook net keeps, cached
set reach [dict create]
proc hook_gap { name spare } {
  if { ![dict exists $::reach $name $spare] } {
    set place [dict get $::spares $spare place]
    set best ""
    foreach point [dict get $::fixed $name] {
      set gap [distance $place $point]
      if { $best == "" || $gap < $best } {
        set best $gap
      }
    }
    dict set ::reach $name $spare $best
  }
  return [dict get $::reach $name $spare]
}

proc net_length { name } {
  set spares {}
  foreach cell [dict get $::members $name] {
    set spare [dict get $::mapping $cell]
    if { $spare ni $spares } {
      lappend spares $spare
    }
  }
  set hooked [expr { [dict exists $::fixed $name] && [llength [dict get $::fixed $name]] > 0 }]
  set open [dict create]
  foreach spare $spares {
    dict set open $spare [expr { $hooked ? [hook_gap $name $spare] : "" }]
  }
  if { !$hooked } {
    set first [lindex $spares 0]
    dict unset open $first
    set joined [list $first]
    dict for {spare gap} $open {
      dict set open $spare [distance [dict get $::spares $spare place] [dict get $::spares $first place]]
    }
  }
  set length 0
  while { [dict size $open] } {
    set next ""
    dict for {spare gap} $open {
      if { $next == "" || $gap < $next_gap } {
        set next $spare
        set next_gap $gap
      }
    }
    incr length $next_gap
    dict unset open $next
    set place [dict get $::spares $next place]
    dict for {spare gap} $open {
      set step [distance $place [dict get $::spares $spare place]]
      if { $step < $gap } {
        dict set open $spare $step
      }
    }
  }
  return $length
}

proc length_around { cells } {
  set names {}
  foreach cell $cells {
    foreach name [dict values [dict get $::cells $cell pins]] {
      if { [dict exists $::members $name] && $name ni $names } {
        lappend names $name
      }
    }
  }
  set length 0
  foreach name $names {
    incr length [net_length $name]
  }
  return $length
}

proc total_length { } {
  set length 0
  foreach name [dict keys $::members] {
    incr length [net_length $name]
  }
  return $length
}

proc same_kind { spare other } {
  return [expr { [dict get $::spares $other master] == [dict get $::spares $spare master] \
                   && [dict get $::spares $other clock] == [dict get $::spares $spare clock] }]
}

# Trial reassignment: a dict of cell to new spare. Taken when the wiring
# around the moved cells shortens, undone otherwise.
proc try_moves { moves } {
  set moved [dict keys $moves]
  set old [dict create]
  foreach cell $moved {
    dict set old $cell [dict get $::mapping $cell]
  }
  set length [length_around $moved]
  dict for {cell spare} $moves {
    dict set ::mapping $cell $spare
  }
  if { [length_around $moved] < $length } {
    dict for {cell spare} $old {
      dict unset ::owner $spare
      dict set ::spares $spare free 1
    }
    dict for {cell spare} $moves {
      dict set ::owner $spare $cell
      dict set ::spares $spare free 0
    }
    return 1
  }
  dict for {cell spare} $old {
    dict set ::mapping $cell $spare
  }
  return 0
}

set owner [dict create]
dict for {cell spare} $mapping {
  dict set owner $spare $cell
}
set first_length [total_length]
for { set pass 0 } { $pass < 50 } { incr pass } {
  set improved 0

  # one cell to a free spare, or two cells swapped
  foreach cell [lsort [dict keys $mapping]] {
    foreach other [dict keys $spares] {
      set spare [dict get $mapping $cell]
      if { $other == $spare || ![same_kind $spare $other] } {
        continue
      }
      if { [dict exists $owner $other] } {
        set moves [dict create $cell $other [dict get $owner $other] $spare]
      } elseif { [dict get $spares $other free] } {
        set moves [dict create $cell $other]
      } else {
        continue
      }
      incr improved [try_moves $moves]
    }
  }

  # every patch cell of one island to the same spares of another, which
  # lets a group of connected cells move together
  foreach from [lsort [dict keys $islands]] {
    foreach to [lsort [dict keys $islands]] {
      if { $from == $to } {
        continue
      }
      set moves [dict create]
      set fits 1
      foreach spare [dict get $islands $from] {
        if { ![dict exists $owner $spare] } {
          continue
        }
        set other $to[string range $spare [string length $from] end]
        if { ![dict exists $spares $other] || ![same_kind $spare $other] } {
          set fits 0
          break
        }
        dict set moves [dict get $owner $spare] $other
        if { [dict exists $owner $other] } {
          dict set moves [dict get $owner $other] $spare
        } elseif { ![dict get $spares $other free] } {
          set fits 0
          break
        }
      }
      if { $fits && [dict size $moves] } {
        incr improved [try_moves $moves]
      }
    }
  }
  if { !$improved } {
    break
  }
}
set final_length [total_length]
puts "fix_map: patch wiring estimate [um $first_length] um after the first choices,\
  [um $final_length] um after [expr { $pass + 1 }] passes"

# connections
set resets [dict create]
dict for {cell spare} $mapping {
  set inst [dict get $spares $spare inst]
  $inst setDoNotTouch 0
  dict for {pin name} [dict get $cells $cell pins] {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      fail "[$inst getName] has no pin $pin"
    }
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![is_tie [$iterm getNet]] && $pin != "CLK" } {
      fail "[pin_name $iterm] of a free spare is on [[$iterm getNet] getName], not on a tie"
    }
    if { [is_constant $name] } {
      regexp {^1'[bh]([01])$} $name match value
      set tie [expr { $value ? "sg13g2_tiehi" : "sg13g2_tielo" }]
      set net [$iterm getNet]
      if { $net == "NULL" || ![is_tie $net] \
             || [[[[lindex [drivers $net] 0] getInst] getMaster] getName] != $tie } {
        fail "[pin_name $iterm] should stay at $value but is not on a $tie"
      }
    } elseif { $name in {clk_reg clk_video} } {
      if { $pin != "CLK" || [dict get $spares $spare clock] != $name } {
        fail "[pin_name $iterm] is not on the $name tree"
      }
    } elseif { $name == "rst_video_n" } {
      dict set resets $spare [list $iterm $name]
    } else {
      move $iterm [patch_net $name]
    }
  }
}

# each reset goes to the nearest net of its tree that can take a load
dict for {spare reset} $resets {
  lassign $reset iterm domain
  set place [dict get $spares $spare place]
  set chosen ""
  foreach net [dict get $reset_trees $domain] {
    set reaches 0
    foreach load [$net getITerms] {
      if { [[$load getMTerm] getName] == "RESET_B" } {
        set reaches 1
      }
    }
    if { !$reaches || [loads $net] > 7 } {
      continue
    }
    foreach load [$net getITerms] {
      set gap [distance $place [centre [$load getInst]]]
      if { $chosen == "" || $gap < $chosen_gap } {
        set chosen $net
        set chosen_gap $gap
      }
    }
  }
  if { $chosen == "" } {
    fail "no net of the $domain tree with at most 7 loads for $spare"
  }
  move $iterm $chosen
}

# A hook net that the patch's pins would take over eight loads gives them to
# the free spare buf_4 nearest their centre, which the hook then drives.
set patch_insts [lmap spare [dict values $mapping] { dict get $spares $spare inst }]
set hook_buffers 0
dict for {name net} $hooks {
  if { [loads $net] <= 8 } {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] in $patch_insts } {
      lappend pins $iterm
    }
  }
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [centre [$iterm getInst]] px py
    incr x $px
    incr y $py
  }
  set target [list [expr { $x / max(1, [llength $pins]) }] [expr { $y / max(1, [llength $pins]) }]]
  set chosen ""
  dict for {spare properties} $spares {
    if { ![dict get $properties free] || [dict get $properties master] != "sg13g2_buf_4" } {
      continue
    }
    set gap [distance $target [dict get $properties place]]
    if { $chosen == "" || $gap < $chosen_gap } {
      set chosen $spare
      set chosen_gap $gap
    }
  }
  if { $chosen == "" } {
    fail "no free spare buf_4 left for the patch's pins on hook $name"
  }
  dict set spares $chosen free 0
  set buffer [dict get $spares $chosen inst]
  $buffer setDoNotTouch 0
  set output [new_net revb.hook_[string map {[ _ ] {}} $name]]
  move [$buffer findITerm A] $net
  move [$buffer findITerm X] $output
  foreach iterm $pins {
    move $iterm $output
  }
  puts [format "fix_map: hook %s (%s) gives its %d patch pins to %s, %.1f um from their centre" $name \
    [$net getName] [llength $pins] $chosen [expr { $chosen_gap / [$block getDbUnitsPerMicron] }]]
  incr hook_buffers
}

# electrical limits on every net touched
foreach net $changed {
  if { [loads $net] > 8 } {
    fail "[$net getName] drives [loads $net] loads, over the limit of 8"
  }
  if { [llength [drivers $net]] != 1 && [llength [$net getBTerms]] == 0 } {
    fail "[$net getName] has [llength [drivers $net]] drivers"
  }
}

# no instance added, removed, resized or moved
set after [placement]
if { [dict size $after] != [dict size $before] } {
  fail "the instance count changed from [dict size $before] to [dict size $after]"
}
dict for {name state} $before {
  if { ![dict exists $after $name] || [dict get $after $name] != $state } {
    fail "instance $name changed"
  }
}

# the router sees every changed net open
foreach net $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# mapping table
set table [open $::env(FIX_TABLE) w]
puts $table [format "%-6s %-24s %-22s %-14s %-16s %s" cell function spare island "location um" nets]
set used_islands [dict create]
set longest 0
set longest_net ""
dict for {cell spare} $mapping {
  set inst [dict get $spares $spare inst]
  set function ""
  set connections {}
  dict for {pin name} [dict get $cells $cell pins] {
    set net [[$inst findITerm $pin] getNet]
    lappend connections "$pin=[expr { $net == "NULL" ? "-" : [$net getName] }]"
    if { [[$inst findITerm $pin] isOutputSignal] } {
      set function $name
    }
  }
  lassign [$inst getLocation] x y
  set island [dict get $spares $spare island]
  dict incr used_islands $island
  puts $table [format "%-6s %-24s %-22s %-14s %-16s %s" $cell $function $spare $island \
    "[um $x] [um $y]" [join $connections " "]]
}
puts $table "\nhooks"
foreach name [lsort [dict keys $hooks]] {
  puts $table [format "  %-16s %s" $name [[dict get $hooks $name] getName]]
}
puts $table "\npatch nets, estimated wire um (spanning tree to the nearest pins)"
foreach name [lsort [dict keys $members]] {
  puts $table [format "  %-24s %8s" $name [um [net_length $name]]]
}
foreach net $changed {
  if { [is_tie $net] } {
    continue
  }
  set box [$net getTermBBox]
  set length [expr { [$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] }]
  if { $length > $longest } {
    set longest $length
    set longest_net [$net getName]
  }
}
close $table

set list [open $::env(FIX_NETS) w]
foreach net $changed {
  puts $list [$net getName]
}
close $list
write_db $::env(FIX_OUT)

set counts [dict create]
dict for {cell spare} $mapping {
  dict incr counts [dict get $cells $cell master]
}
puts "fix_map: [dict size $mapping] patch cells on spares of [dict size $used_islands] islands\
  ([join [lsort [dict keys $used_islands]] {, }])"
dict for {master count} $counts {
  puts "fix_map:   $master $count"
}
puts "fix_map: [llength $changed] nets to route, [llength $created] of them new;\
  longest $longest_net, [um $longest] um half-perimeter"
