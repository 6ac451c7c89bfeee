source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl
read_db $::env(EXTRACT_DATABASE)
extract_corners $::env(EXTRACT_PREFIX)
