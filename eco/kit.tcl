# Sourced ahead of flow/common.tcl: points the flow's Liberty and extraction
# settings at the revised kit in ECO_KIT, by the files that its manifest
# names, and sets eco_banned and eco_set_rc.

set eco_kit [file normalize $::env(ECO_KIT)]
if { ![file readable $eco_kit/manifest.txt] } {
  error "eco: $eco_kit/manifest.txt is missing; build the kit with eco/revise_kit.py"
}
set eco_banned {}
set kit_files [dict create]
set manifest [open $eco_kit/manifest.txt]
foreach line [split [read $manifest] \n] {
  if { [regexp {^banned cells: (.+)$} $line match cells] } {
    set eco_banned $cells
  } elseif { [regexp {^file (\S+)$} $line match name] } {
    if { [regexp {_(slow|typ|fast)_[^/]+\.lib$} $name match corner] } {
      dict set kit_files $corner $eco_kit/$name
    } elseif { [string match *.rules $name] } {
      dict set kit_files rcx $eco_kit/$name
    } elseif { [file tail $name] == "setRC.tcl" } {
      dict set kit_files rc $eco_kit/$name
    }
  }
}
close $manifest

foreach key {slow typ fast rcx rc} {
  if { ![dict exists $kit_files $key] || ![file readable [dict get $kit_files $key]] } {
    error "eco: the manifest of $eco_kit names no readable $key file"
  }
}
if { [llength $eco_banned] == 0 } {
  error "eco: the manifest of $eco_kit names no banned cell"
}

# standard cells from the kit, macros as the flow reads them
set ::env(SLOW_LIB_FILES) [concat [dict get $kit_files slow] $::env(ADDITIONAL_SLOW_LIBS)]
set ::env(FAST_LIB_FILES) [concat [dict get $kit_files fast] $::env(ADDITIONAL_FAST_LIBS)]
set ::env(TYP_LIB_FILES) [concat [dict get $kit_files typ] $::env(ADDITIONAL_TYP_LIBS)]
set ::env(RCX_RULES) [dict get $kit_files rcx]
set eco_set_rc [dict get $kit_files rc]
