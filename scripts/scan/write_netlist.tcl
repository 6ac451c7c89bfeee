read_db $::env(SCAN_DB)

# fill cells carry no signal
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match sg13g2_fill_* [$master getName]] } {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $::env(SCAN_NETLIST)
