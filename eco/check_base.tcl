# openroad -exit eco/check_base.tcl, with CHECK_FROZEN naming the frozen
# database and CHECK_CONFIG the ECO level's sign-off configuration.
# The configuration's change-share goal divides the changed instances by
# $frozen_instances, which a file under build/ gives, written by
# eco/frozen_base.tcl from the frozen database of this build. This check fails
# unless the goal has that form and bound, no goal divides by a written-in
# number, exactly one included file sets frozen_instances, and its value is
# the count of the database that the ECO starts from.

source [file dirname [info script]]/base_count.tcl

if { ![info exists ::env(CHECK_CONFIG)] || $::env(CHECK_CONFIG) == "" } {
  give_up "CHECK_CONFIG names no file"
}
if { ![file readable $::env(CHECK_CONFIG)] } {
  give_up "no readable file at $::env(CHECK_CONFIG) (CHECK_CONFIG)"
}
set file [open $::env(CHECK_CONFIG)]
set text [read $file]
close $file

# the goals: the lines under each [[goal]] header up to the next header
set share_form {100 * (cells_added + cells_removed + cells_resized + cells_moved) / $frozen_instances}
set goals {}
set body ""
set in_goal 0
foreach line [split $text \n] {
  if { [regexp {^\s*\[} $line] } {
    if { $in_goal } {
      lappend goals $body
    }
    set in_goal [regexp {^\s*\[\[goal\]\]\s*$} $line]
    set body ""
  } elseif { $in_goal } {
    append body $line \n
  }
}
if { $in_goal } {
  lappend goals $body
}
set share_goals 0
foreach body $goals {
  if { ![regexp -line {^\s*figure\s*=\s*"([^"]+)"} $body match figure] } {
    give_up "$::env(CHECK_CONFIG) has a goal without a figure"
  }
  set value ""
  regexp -line {^\s*value\s*=\s*"([^"]*)"} $body match value
  if { [regexp {/\s*[0-9]} $value] } {
    give_up "goal $figure divides by a written-in number: $value"
  }
  if { $figure != "cells_changed_pct" } {
    continue
  }
  incr share_goals
  if { $value != $share_form } {
    give_up "goal cells_changed_pct has value \"$value\", not \"$share_form\""
  }
  if { ![regexp -line {^\s*max\s*=\s*25\s*$} $body] } {
    give_up "goal cells_changed_pct has no bound max = 25"
  }
}
if { $share_goals != 1 } {
  give_up "$::env(CHECK_CONFIG) has $share_goals goals on cells_changed_pct, not one"
}

# the included file that sets frozen_instances
if { ![regexp -line {^\s*include\s*=\s*(.*)$} $text match included] } {
  give_up "$::env(CHECK_CONFIG) includes nothing"
}
set setting {}
foreach {match path} [regexp -all -inline {"([^"]+)"} $included] {
  if { ![file readable $path] } {
    give_up "included file $path is not there; eco/frozen_base.tcl writes it"
  }
  set file [open $path]
  set part [read $file]
  close $file
  foreach {match value} [regexp -all -inline -line {^\s*frozen_instances\s*=\s*"([^"]*)"\s*$} $part] {
    lappend setting [list $path $value]
  }
}
if { [regexp -line {^\s*frozen_instances\s*=} $text] } {
  give_up "$::env(CHECK_CONFIG) sets frozen_instances itself"
}
if { [llength $setting] != 1 } {
  give_up "[llength $setting] included files set frozen_instances, not one"
}
lassign [lindex $setting 0] base_file divisor

lassign [frozen_count $::env(CHECK_FROZEN)] counted left_out
set detail "$counted instances in [file tail $::env(CHECK_FROZEN)] ($left_out fill and antenna cells left out)"
if { $divisor != $counted } {
  give_up "$detail; $base_file gives frozen_instances = $divisor"
}
puts "pass change_base: $detail; cells_changed_pct divides by frozen_instances = $divisor from $base_file"
