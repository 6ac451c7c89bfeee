# DETECT_MODE's holding register sits on two spare flops of a clk_reg island,
# whose output nets carry the register's name. It crosses to clk_video as the
# settings' holding register does, so it takes the same bound and no hold
# check.
set hold_mode [get_cells -of_objects [get_pins -of_objects [get_nets {regs.hold_mode*}] -filter "direction == output"]]
set_max_delay 9.8765 -ignore_clock_latency -from $hold_mode -to [get_clocks clk_video]
set_false_path -hold -from $hold_mode -to [get_clocks clk_video]
