yosys -import

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set reva [expr { [info exists ::env(REVA_NETLIST)] ? $::env(REVA_NETLIST) : "$root/build/cup_top/1_synth.v" }]
set revb [expr { [info exists ::env(REVB_NETLIST)] ? $::env(REVB_NETLIST) : "$root/build/cup_top_fix/1_synth.v" }]
set work [expr { [info exists ::env(CHANGED_WORK)] ? $::env(CHANGED_WORK) : [file dirname $revb] }]
set limit 900

proc fail { message } {
  puts "FAIL changed_registers: $message"
  exit 1
}

# registers of a netlist, flops and latches: instance to register name. The
# name is the instance's without the mapping suffix, or, where asked, the net
# on Q.
proc registers { file by_output } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found [dict create]
  foreach {match master name body} [regexp -all -inline {\m(sg13g2_\w*(?:df|dl)\w*)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    regsub {^\\} $name {} name
    regsub {\$_[A-Z0-9_]+_(_[0-9]+)?$} $name {} register
    if { $by_output } {
      set register ""
      regexp {\.Q\(\s*\\?(\S+?)\s*\)} $body match register
    }
    dict set found $name $register
  }
  return $found
}

# Each group of registers is proved by a yosys of its own, so that a hard
# group is stopped at its time limit while the others finish. Each flop
# becomes a cell named after its register, and its state wire is the only
# internal wire left with a name, so equiv_make pairs exactly the registers,
# the ports and the pins of the black boxes.
if { [info exists ::env(CHANGED_STEP)] } {
  set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -ignore_miss_func $liberty
  read_liberty -lib -ignore_redef $liberty
  read_liberty -lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
  foreach {module file} [list gold $reva gate $revb] {
    read_verilog $file
    yosys rename cup_top $module
    setattr -mod -unset top $module
    yosys cd $module
    dict for {instance register} [registers $file 0] {
      yosys rename "\\$instance" "\\reg:$register"
    }
    yosys cd
    yosys rename -hide $module/c:* $module/c:reg:* %d
  }
  hierarchy -check
  flatten gold gate
  foreach module {gold gate} {
    yosys rename -hide $module/w:* $module/x:* %d $module/w:reg:*.IQ %d \
      $module/t:RM_IHPSG13_* $module/t:sg13g2_slgcp_1 %u %x:* $module/w:* %i %d
  }
  async2sync
  opt_clean
  equiv_make gold gate equiv
  hierarchy -top equiv
  set group $::env(CHANGED_STEP)
  if { $group == "top" } {
    set points [list w:reg:* w:reg:*.*.IQ %d]
  } else {
    set points [list w:reg:$group.*]
  }
  equiv_simple -short {*}$points %ci1 t:\$equiv %i
  tee -q -o $work/changed_$group.status equiv_status {*}$points %ci1 t:\$equiv %i
  exit 0
}

foreach file [list $reva $revb $::env(FIX_PATCH)] {
  if { ![file readable $file] } {
    fail "no readable netlist $file"
  }
}
file mkdir $work

set before [lsort -unique [dict values [registers $reva 0]]]
set after [lsort -unique [dict values [registers $revb 0]]]
set added {}
set removed {}
set common {}
foreach register $after {
  if { $register ni $before } {
    lappend added $register
  }
}
foreach register $before {
  if { $register ni $after } {
    lappend removed $register
  } else {
    lappend common $register
  }
}
puts "changed_registers: [llength $before] registers in revision A, [llength $after] in revision B"
puts "only in revision B ([llength $added]): [join $added { }]"
puts "only in revision A ([llength $removed]): [join $removed { }]"

# the patch's flops carry their register names on Q
set patch_registers [lsort [dict values [registers $::env(FIX_PATCH) 1]]]
if { $added != $patch_registers } {
  fail "revision B adds [join $added { }], the patch's flops are [join $patch_registers { }]"
}

# next state of the common registers, by group, four at a time
set groups {}
foreach register $common {
  set group [expr { [regexp {^([^.\[]+)\.} $register match prefix] ? $prefix : "top" }]
  if { $group ni $groups } {
    lappend groups $group
  }
}
set start [clock seconds]
set waiting $groups
set running {}
while { [llength $waiting] || [llength $running] } {
  while { [llength $running] < 4 && [llength $waiting] } {
    set group [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    set left [expr { max(1, $limit - ([clock seconds] - $start)) }]
    file delete $work/changed_$group.status $work/changed_$group.done
    exec sh -c "CHANGED_STEP=$group timeout $left yosys -c [info script] > $work/changed_$group.log 2>&1;\
      echo \$? > $work/changed_$group.done" &
    lappend running $group
  }
  after 2000
  set still {}
  foreach group $running {
    if { ![file exists $work/changed_$group.done] } {
      lappend still $group
    }
  }
  set running $still
}

# per point from the logs, so that a group stopped at the limit still tells
# what it decided
set proven [dict create]
set failed [dict create]
set stopped {}
foreach group $groups {
  set channel [open $work/changed_$group.log]
  set text [read $channel]
  close $channel
  foreach {match register verdict} [regexp -all -inline {Trying to prove \$equiv for \\reg:([^\s:]+)\.IQ:[\sezsat]*(success|failed)} $text] {
    dict set [expr { $verdict == "success" ? "proven" : "failed" }] $register 1
  }
  if { ![file readable $work/changed_$group.status] } {
    lappend stopped $group
  }
}

set differ {}
set undecided {}
foreach register $common {
  if { [dict exists $failed $register] } {
    lappend differ $register
  } elseif { ![dict exists $proven $register] } {
    lappend undecided $register
  }
}
puts "common registers whose next state differs ([llength $differ]): [join $differ { }]"
if { [llength $stopped] } {
  puts "groups stopped at the limit of $limit s or by an error: [join $stopped { }]"
}
if { [llength $undecided] } {
  puts "undecided ([llength $undecided]): [join [lrange $undecided 0 49] { }][expr { [llength $undecided] > 50 ? " ..." : "" }]"
  fail "[llength $undecided] common registers undecided, see the logs in $work"
}
puts "changed_registers: [llength $common] common registers compared, [llength $differ] differ"
