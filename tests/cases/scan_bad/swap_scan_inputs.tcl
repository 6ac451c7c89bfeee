set chain 3
set position 200

set source [file normalize $::env(SCAN_DB)]
set copy [file normalize $::env(SCAN_COPY)]
if { $source == $copy } {
  error "scan_bad: the copy would overwrite $source"
}

# the two flops, with no lockup latch between them
set names {}
set list [open $::env(SCAN_CHAINS) r]
while { [gets $list line] >= 0 } {
  if { ![regexp {^(\d+) (\d+) (\S+) (\S+) (\S+)$} $line -> number place kind clock name] } {
    continue
  }
  if { $number == $chain && ($place == $position || $place == $position + 1) } {
    if { $kind != "flop" } {
      error "scan_bad: chain $chain has a $kind at position $place"
    }
    lappend names $name
  }
}
close $list
if { [llength $names] != 2 } {
  error "scan_bad: chain $chain has no flops at positions $position and [expr { $position + 1 }]"
}

read_db $source
set block [ord::get_db_block]
set pins {}
set nets {}
foreach name $names {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "scan_bad: no instance $name"
  }
  set pin [$inst findITerm SCD]
  lappend pins $pin
  lappend nets [$pin getNet]
}

# After the swap the first flop shifts its own output and drops out, so
# the chain shows the pattern one cycle early and no other chain changes.
foreach pin $pins {
  $pin disconnect
}
[lindex $pins 0] connect [lindex $nets 1]
[lindex $pins 1] connect [lindex $nets 0]
puts "scan_bad: swapped the scan inputs of [join $names { and }]"

write_db $copy
puts "expect: chain $chain fails"
