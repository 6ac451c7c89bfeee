# The kit's extraction rules give nominal capacitance; the slow corner takes
# it 12% higher and the fast corner 12% lower. Each adjust_rc scales the
# extracted values, not the last adjusted ones. Extraction reorders the wires
# of some nets into shapes that the router then refuses, so a database that
# is routed again must be extracted in another session.
proc extract_corners { prefix } {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $prefix.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $prefix.slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $prefix.fast.spef
  read_corners $prefix
}

proc read_corners { prefix } {
  foreach corner {slow fast} {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# extraction of a database in a session of its own
proc extract_apart { database prefix } {
  set ::env(EXTRACT_DATABASE) $database
  set ::env(EXTRACT_PREFIX) $prefix
  exec openroad -no_init -no_splash -exit $::extract_script >@ stdout 2>@ stderr
  read_corners $prefix
}
set ::extract_script [file join [file dirname [file normalize [info script]]] extract_apart.tcl]
