# usage: CHECK_DESIGN=placed.odb STRIP=macros|pins BAD_DB=out.odb openroad -exit tests/cases/integration_stripped.tcl
# A copy of the design without its macros, or with no shape on any signal pin.

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

set removed 0
switch $::env(STRIP) {
  macros {
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  pins {
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
        incr removed
      }
    }
  }
  default {
    error "integration_stripped: STRIP is $::env(STRIP), not macros or pins"
  }
}
if { $removed == 0 } {
  error "integration_stripped: $::env(CHECK_DESIGN) has no $::env(STRIP) to remove"
}
puts "integration_stripped: $removed $::env(STRIP) removed"
write_db $::env(BAD_DB)
