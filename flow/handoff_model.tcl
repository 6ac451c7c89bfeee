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
