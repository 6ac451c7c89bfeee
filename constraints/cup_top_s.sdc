# cup_top_s, both modes, read after the block's functional or shift
# constraints. Revision B's DETECT_MODE holding register (regs.hold_mode)
# crosses from clk_reg to clk_video as the settings' holding register does:
# it is still while its request is in flight and the video side loads it only
# after that request has passed its synchroniser. It takes the same bound of
# one clk_video period and no hold check.
set hold_mode [get_cells regs.hold_mode*]
set_max_delay 9.8765 -ignore_clock_latency -from $hold_mode -to [get_clocks clk_video]
set_false_path -hold -from $hold_mode -to [get_clocks clk_video]
