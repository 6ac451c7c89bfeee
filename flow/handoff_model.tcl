set_thread_count $::env(NUM_CORES)
set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DESIGN)
set prefix $::env(HANDOFF_OUT)/$design

# a read that warns has not matched the level, and stops the run
proc read_quietly { args } {
  sta::redirect_string_begin
  set failed [catch { {*}$args } message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if { $failed } {
    error $message
  }
  if { [regexp -line {^.*(WARNING|ERROR).*$} $messages line] } {
    error "handoff: $args: $line"
  }
}

read_db $::env(HANDOFF_DATABASE)
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}

# parasitics: the level's for slow and fast, a nominal extraction for typical
if { $::env(HANDOFF_RULES) != "" } {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $prefix.$corner.spef
  set spef $prefix.$corner.spef
} else {
  set spef $::env(HANDOFF_SPEF)
}
read_quietly read_spef $spef

# The budgets of the constraints count from the registers' mean clock
# arrival, which needs the built tree.
set ::clock_tree_built 1
read_quietly read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $prefix.$corner.lib

# write_timing_model lists the level's supply ports as plain inputs. They
# become pg_pins on a voltage map at the corner's nominal voltage, so that a
# reader takes them for supplies, not for untimed inputs.
set block [ord::get_db_block]
set supplies {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type == "POWER" } {
    dict set supplies [$bterm getName] primary_power
  } elseif { $type == "GROUND" } {
    dict set supplies [$bterm getName] primary_ground
  }
}
set file [open $prefix.$corner.lib]
set text [read $file]
close $file
if { ![regexp -line {^[ \t]*nom_voltage[ \t]*:[ \t]*([0-9.]+);$} $text line volts] } {
  error "handoff: $prefix.$corner.lib has no nom_voltage"
}
set map ""
dict for {name type} $supplies {
  set pin_block "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  if { [string first $pin_block $text] < 0 } {
    error "handoff: $prefix.$corner.lib has no plain input pin $name to make a supply"
  }
  set text [string map [list $pin_block \
    "    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}\n"] $text]
  append map "  voltage_map ($name, [expr { $type == "primary_power" ? $volts : 0.0 }]);\n"
}
if { [dict size $supplies] == 0 } {
  error "handoff: the database has no supply port"
}
set text [string map [list "$line\n" "$line\n$map"] $text]
set file [open $prefix.$corner.lib w]
puts -nonewline $file $text
close $file
puts "handoff: supplies [join [dict keys $supplies] {, }] written as pg_pins, [string trim $map]"
