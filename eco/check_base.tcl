# openroad -exit eco/check_base.tcl, with CHECK_FROZEN naming the frozen
# database and CHECK_CONFIG the ECO level's sign-off configuration.
# The configuration's change-share goals divide cells_added, cells_removed and
# cells_resized by a fixed instance count of the frozen database (cells and
# macros, fill and antenna diodes left out, as sign-off's frozen check counts
# them). This check fails unless all three goals are there and each divides
# by the count of the database that the ECO starts from.

proc give_up { text } {
  puts "FAIL change_base: $text"
  exit 1
}

foreach name {CHECK_FROZEN CHECK_CONFIG} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    give_up "$name names no file"
  }
  if { ![file readable $::env($name)] } {
    give_up "no readable file at $::env($name) ($name)"
  }
}

# the goals' divisors
set file [open $::env(CHECK_CONFIG)]
set text [read $file]
close $file
set divisors {}
foreach {match figure divisor} [regexp -all -inline -line \
    {^\s*value\s*=\s*"100 \* (cells_added|cells_removed|cells_resized) / ([0-9]+)"\s*$} $text] {
  if { [dict exists $divisors $figure] } {
    give_up "$::env(CHECK_CONFIG) has two goals on $figure"
  }
  dict set divisors $figure $divisor
}
foreach figure {cells_added cells_removed cells_resized} {
  if { ![dict exists $divisors $figure] } {
    give_up "$::env(CHECK_CONFIG) has no goal of the form value = \"100 * $figure / COUNT\""
  }
}

# the frozen database's count
if { [catch { read_db $::env(CHECK_FROZEN) } message] } {
  give_up "$::env(CHECK_FROZEN) could not be read: $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  give_up "$::env(CHECK_FROZEN) holds no block"
}
set counted 0
set left_out 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL} } {
    incr left_out
  } else {
    incr counted
  }
}
if { $counted == 0 } {
  give_up "$::env(CHECK_FROZEN) has no cells"
}

set wrong {}
dict for {figure divisor} $divisors {
  if { $divisor != $counted } {
    lappend wrong "$figure divides by $divisor"
  }
}
set detail "$counted instances in [file tail $::env(CHECK_FROZEN)] ($left_out fill and antenna cells left out)"
if { [llength $wrong] > 0 } {
  give_up "$detail; [join $wrong {, }]"
}
puts "pass change_base: $detail; cells_added, cells_removed and cells_resized divide by $counted"
