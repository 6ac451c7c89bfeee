# usage: CHECK_DESIGN=placed.odb|placed.def [LEVEL=cup_top_s] [PIN_TABLE=doc/pin_order.rst] openroad -exit scripts/check_pin_table.tcl
# A DEF needs the flow's settings in the environment, as for scripts/pin_table.tcl.

set scripts [file dirname [file normalize [info script]]]
set committed [file join [file dirname $scripts] doc pin_order.rst]
if { [info exists ::env(LEVEL)] && $::env(LEVEL) == "cup_top_s" } {
  set committed [file join [file dirname $scripts] doc pin_order_s.rst]
}
if { [info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) != "" } {
  set committed $::env(PIN_TABLE)
}

proc give_up { message } {
  puts "FAIL pin_table: $message"
  exit 1
}

# rows of the table's list, keyed by port, in the file's order
proc table_rows { path } {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set rows {}
  set row {}
  foreach line $lines {
    if { [regexp {^   \* - (.*)$} $line match cell] } {
      if { [llength $row] } {
        lappend rows $row
      }
      set row [list $cell]
    } elseif { [llength $row] && [regexp {^     -(?: (.*))?$} $line match cell] } {
      lappend row $cell
    }
  }
  if { [llength $row] } {
    lappend rows $row
  }
  set table {}
  foreach row [lrange $rows 1 end] {
    if { [dict exists $table [lindex $row 0]] } {
      dict set table [lindex $row 0] repeated
    } else {
      dict set table [lindex $row 0] [lrange $row 1 end]
    }
  }
  return $table
}

proc describe { cells } {
  if { $cells == "absent" } {
    return "no row"
  } elseif { $cells == "repeated" } {
    return "several rows"
  }
  lassign $cells side position layer bit
  return "$side at $position um on $layer[expr { $bit == {} ? {} : ", bit $bit" }]"
}

if { ![info exists ::env(CHECK_DESIGN)] } {
  give_up "CHECK_DESIGN is not set"
}
if { ![file readable $::env(CHECK_DESIGN)] } {
  give_up "no design at $::env(CHECK_DESIGN)"
}
if { ![file readable $committed] } {
  give_up "no committed table at $committed"
}

set fresh [file tempfile temporary pin_order.rst]
close $fresh
set ::env(PIN_DESIGN) $::env(CHECK_DESIGN)
set ::env(PIN_TABLE) $temporary
if { [catch { source [file join $scripts pin_table.tcl] } message] } {
  file delete $temporary
  give_up "no table from $::env(CHECK_DESIGN): $message"
}
set expected [table_rows $committed]
set found [table_rows $temporary]
file delete $temporary

if { [dict size $expected] == 0 } {
  give_up "$committed holds no rows"
}
set differing {}
set extra [lmap port [dict keys $found] { expr { [dict exists $expected $port] ? [continue] : $port } }]
foreach port [concat [dict keys $expected] $extra] {
  set before [expr { [dict exists $expected $port] ? [dict get $expected $port] : "absent" }]
  set after [expr { [dict exists $found $port] ? [dict get $found $port] : "absent" }]
  if { $before != $after } {
    lappend differing [list $port $before $after]
  }
}
if { [llength $differing] } {
  lassign [lindex $differing 0] port before after
  set count [llength $differing]
  give_up "$count [expr { $count == 1 ? "row differs" : "rows differ" }], first $port: [describe $before] in $committed, [describe $after] from $::env(CHECK_DESIGN)"
}
puts "pass pin_table: [dict size $found] rows from $::env(CHECK_DESIGN) match $committed"
