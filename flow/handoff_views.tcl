set_thread_count $::env(NUM_CORES)
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set prefix $::env(HANDOFF_OUT)/$::env(HANDOFF_DESIGN)

# physical-only masters: no signal output, so no logic function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      continue
    }
    set outputs 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT} } {
        incr outputs
      }
    }
    if { $outputs == 0 } {
      lappend physical [$master getName]
    }
  }
}
puts "handoff: physical-only masters [lsort $physical]"

# netlists
write_verilog -remove_cells $physical $prefix.v
write_verilog -include_pwr_gnd $prefix.physical.v

# The abstract covers every layer that holds a shape, pins included. The
# supply stripes and their TopVia1 cuts are therefore taken out of this
# session's copy before writing, so that TopMetal1 carries the supply pins
# alone and the parent can land its vias on them.
set dropped 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      if { "TopMetal1" in $layers } {
        odb::dbSBox_destroy $sbox
        incr dropped
      }
    }
  }
}
puts "handoff: $dropped supply shapes on TopMetal1 left out of the abstract"
write_abstract_lef -bloat_occupied_layers $prefix.lef
