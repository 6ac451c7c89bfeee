# Sourced by eco/frozen_base.tcl and eco/check_base.tcl: the instance count
# of a frozen database as sign-off's frozen check counts it (cells and
# macros, with fill and antenna diodes left out).

proc give_up { text } {
  puts "FAIL change_base: $text"
  exit 1
}

proc frozen_count { path } {
  if { $path == "" } {
    give_up "CHECK_FROZEN names no file"
  }
  if { ![file readable $path] } {
    give_up "no readable frozen database at $path"
  }
  if { [catch { read_db $path } message] } {
    give_up "$path could not be read: $message"
  }
  set block [ord::get_db_block]
  if { $block == "NULL" } {
    give_up "$path holds no block"
  }
  set counted 0
  set left_out 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL} } {
      incr left_out
    } else {
      incr counted
    }
  }
  if { $counted == 0 } {
    give_up "$path has no cells"
  }
  return [list $counted $left_out]
}

if { ![info exists ::env(CHECK_FROZEN)] } {
  set ::env(CHECK_FROZEN) ""
}
