# openroad -exit eco/targets.tcl, with the flow's settings in the environment,
# ECO_KIT naming the revised kit and CHECK_DESIGN the ECO's database: the
# target checks on the revised kit's Liberty and extraction rules
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/../scripts/targets.tcl
