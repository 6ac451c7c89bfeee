# clocks
create_clock -name clk_video -period 9.8765 [get_ports clk_video]
create_clock -name clk_fab -period 7.5187 [get_ports clk_fab]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]

# setup uncertainty is 3% of each period, rounded up to the next 0.1 ps
set_clock_uncertainty -setup 0.2963 [get_clocks clk_video]
set_clock_uncertainty -setup 0.2256 [get_clocks clk_fab]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_video clk_fab clk_reg}]

# test controls are held low in functional use
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# neighbours
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set video_clock [at_mean_arrival clk_video]
set fab_clock [at_mean_arrival clk_fab]
set reg_clock [at_mean_arrival clk_reg]

# current field and vectors
set inputs [get_ports {cur_tdata* cur_tuser* cur_tvalid cur_tlast vec_tdata* vec_tuser* vec_tvalid vec_tlast}]
set outputs [get_ports {cur_tready vec_tready}]
set_input_delay {*}$video_clock -min 0.0 $inputs
set_input_delay {*}$video_clock -max 4.0 $inputs
set_output_delay {*}$video_clock -min 0.0 $outputs
set_output_delay {*}$video_clock -max 4.0 $outputs

# previous field
set inputs [get_ports {prv_tdata* prv_tuser* prv_tvalid prv_tlast}]
set outputs [get_ports prv_tready]
set_input_delay {*}$video_clock -min 0.0 $inputs
set_input_delay {*}$video_clock -max 4.5 $inputs
set_output_delay {*}$video_clock -min 0.0 $outputs
set_output_delay {*}$video_clock -max 4.5 $outputs

# output stream
set inputs [get_ports out_tready]
set outputs [get_ports {out_tdata* out_tuser out_tvalid out_tlast}]
set_input_delay {*}$video_clock -min 0.0 $inputs
set_input_delay {*}$video_clock -max 4.9 $inputs
set_output_delay {*}$video_clock -min 0.0 $outputs
set_output_delay {*}$video_clock -max 4.9 $outputs

# register port
set inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clock -min 0.0 $inputs
set_input_delay {*}$reg_clock -max 9.0 $inputs
set_output_delay {*}$reg_clock -min 0.0 $outputs
set_output_delay {*}$reg_clock -max 9.0 $outputs

# frame-store bus
set inputs [get_ports fsw_in*]
set outputs [get_ports fsw_out*]
set_input_delay {*}$fab_clock -min 0.0 $inputs
set_input_delay {*}$fab_clock -max 3.4 $inputs
set_output_delay {*}$fab_clock -min 0.0 $outputs
set_output_delay {*}$fab_clock -max 3.4 $outputs

# scan, chains 0 to 7 on clk_video
set budget [expr {0.3 * [get_property [get_clocks clk_video] period]}]
set inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$video_clock -min 0.0 $inputs
set_input_delay {*}$video_clock -max $budget $inputs
set_output_delay {*}$video_clock -min 0.0 $outputs
set_output_delay {*}$video_clock -max $budget $outputs

# scan, chain 8 on clk_fab
set budget [expr {0.3 * [get_property [get_clocks clk_fab] period]}]
set inputs [get_ports {scan_in[8]}]
set outputs [get_ports {scan_out[8]}]
set_input_delay {*}$fab_clock -min 0.0 $inputs
set_input_delay {*}$fab_clock -max $budget $inputs
set_output_delay {*}$fab_clock -min 0.0 $outputs
set_output_delay {*}$fab_clock -max $budget $outputs

# Each reset asserts asynchronously and is released by the two-flop
# synchroniser of its own domain. The port keeps a bound of one clk_fab period
# to those flops, and its removal check is dropped, because the synchroniser
# takes the release.
set resets [get_ports {rst_video_n rst_fab_n rst_reg_n}]
set_max_delay 7.5187 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Toggles between clk_reg and clk_video enter two-flop synchronisers. Their
# wires are bounded by one clk_video period, the faster side, and hold has no
# meaning between asynchronous clocks.
set toggles [get_cells {regs.config_request* regs.status_answer* regs.config_answer* regs.video_up* regs.status_request*}]
set first_stages [get_pins {regs.sync_config_request.meta*/D regs.sync_status_answer.meta*/D regs.sync_config_answer.meta*/D regs.sync_video_up.meta*/D regs.sync_status_request.meta*/D}]
set_max_delay 9.8765 -ignore_clock_latency -from $toggles -to $first_stages
set_false_path -hold -from $toggles -to $first_stages

# A holding register stays still from before its toggle is sent until the
# toggle is answered, and the far side loads it only after the toggle has
# passed its synchroniser. One clk_video period keeps each word inside that
# window.
set config_hold [get_cells regs.config_hold*]
set status_hold [get_cells regs.status_hold*]
set_max_delay 9.8765 -ignore_clock_latency -from $config_hold -to [get_clocks clk_video]
set_false_path -hold -from $config_hold -to [get_clocks clk_video]
set_max_delay 9.8765 -ignore_clock_latency -from $status_hold -to [get_clocks clk_reg]
set_false_path -hold -from $status_hold -to [get_clocks clk_reg]

# Lockup latches join the clk_video and clk_reg parts of a chain. Their paths
# carry no data in functional use, so they keep only a bound. The latches
# exist only once scan is stitched.
set lockups [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" *]
if {[llength $lockups]} {
  set_max_delay 9.8765 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
