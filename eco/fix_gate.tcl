# tclsh eco/fix_gate.tcl FIX_SUMMARY
# The fix stage's own gate on its summary (reports/fix.txt): every figure
# must be there and clean, or the stage fails and make stops at it.

proc fail { message } {
  puts "FAIL fix_gate: $message"
  exit 1
}

if { [llength $argv] != 1 } {
  fail "usage: tclsh eco/fix_gate.tcl FIX_SUMMARY"
}
set path [lindex $argv 0]
if { [catch { open $path } channel] } {
  fail "no summary at $path"
}
set text [read $channel]
close $channel

set number {(-?[0-9]+(?:\.[0-9]+)?)}
set rules [list \
  setup "^worst setup slack $number ns\$" {$value >= 0} \
  hold "^worst hold slack $number ns\$" {$value >= 0} \
  electrical "^electrical violations $number\$" {$value == 0} \
  antenna "^antenna violations $number\$" {$value == 0} \
  route "^route violations $number\$" {$value == 0} \
  base_layers "^base layers: \[0-9\]+ instances of the start, $number changed\$" {$value == 0}]

set failures {}
set figures {}
foreach {name pattern test} $rules {
  set found [regexp -all -inline -line $pattern $text]
  if { [llength $found] != 2 } {
    lappend failures "$name: [expr { [llength $found] / 2 }] lines in $path match, not one"
    continue
  }
  set value [lindex $found 1]
  lappend figures "$name $value"
  if { ![expr $test] } {
    lappend failures "$name $value"
  }
}
if { [llength $failures] } {
  fail [join $failures {; }]
}
puts "pass fix_gate: [join $figures {, }]"
