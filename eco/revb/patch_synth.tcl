yosys -import

set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# ABC fails on a library without a buffer, so buf_4 stays in; islands have one
set spare_masters {sg13g2_dfrbpq_2 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1
  sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_4}

# every other cell of the library is kept out
set channel [open $liberty]
set text [read $channel]
close $channel
set excluded {}
foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
  if { $name ni $spare_masters } {
    lappend excluded -dont_use $name
  }
}
if { [llength $excluded] == 0 } {
  error "patch_synth: no cell found in $liberty"
}

read_liberty -lib $liberty
read_slang [file dirname [info script]]/patch.sv --top cup_revb_patch
hierarchy -check -top cup_revb_patch
synth -top cup_revb_patch -flatten
splitnets -ports

# The spare flop is dfrbpq_2 only: enables become muxes, and the holding
# register's missing reset is tied inactive. Each enable is mapped on its own,
# so that it takes an island's mux2 and leaves the gates to the decode.
dfflegalize -cell {$_DFF_PN0_} 01
dfflibmap -liberty $liberty {*}$excluded
abc -liberty $liberty {*}$excluded {t:$_MUX_}
abc -liberty $liberty {*}$excluded
opt_clean -purge
check -assert

# cells by type, and nothing outside the spare types
set others "t:*"
foreach master $spare_masters {
  append others " t:$master %d"
}
select -assert-none {*}$others
set total 0
foreach master $spare_masters {
  set count [lindex [tee -q -s result.string select -count t:$master] 0]
  puts [format "patch: %-16s %3d" $master $count]
  incr total $count
}
puts "patch: $total cells"

write_verilog -noattr -noexpr -nohex -nodec $::env(FIX_PATCH)
