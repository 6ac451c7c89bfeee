# writes a copy of CHECK_DESIGN with every banned cell swapped for its
# drive-2 twin, to SWAPPED_DB
set source [file normalize $::env(CHECK_DESIGN)]
set copy [file normalize $::env(SWAPPED_DB)]
if { $source == $copy } {
  error "banned_swap: the copy would overwrite $source"
}

read_db $source
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_(s?dfrbpq?|sdfbbp|dlygate4sd[123])_1$} $name] } {
    continue
  }
  set twin [$db findMaster [regsub {_1$} $name _2]]
  if { $twin == "NULL" } {
    error "banned_swap: $name of [$inst getName] has no drive-2 twin"
  }
  if { ![$inst swapMaster $twin] } {
    error "banned_swap: [$inst getName] cannot take [$twin getName]"
  }
  incr swapped
}
puts "banned_swap: $swapped instances swapped"
write_db $copy
