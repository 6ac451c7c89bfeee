# clocks, every port at 25 MHz and in phase
create_clock -name clk_video -period 40.0 [get_ports clk_video]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 1.2 [get_clocks {clk_video clk_fab clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_video clk_fab clk_reg}]

# shift: test mode on and every flop loading from its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the three resets released while it shifts; a reset during
# shift would clear the chains. Resets are timed in functional mode.
set_case_analysis 1 [get_ports {rst_video_n rst_fab_n rst_reg_n}]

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

# every port at 30% of the shift period, against the clock of its interface
set budget 12.0

# clk_video ports, chains 0 to 7
set inputs [get_ports {cur_tdata* cur_tuser* cur_tvalid cur_tlast prv_tdata* prv_tuser* prv_tvalid prv_tlast vec_tdata* vec_tuser* vec_tvalid vec_tlast out_tready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set outputs [get_ports {cur_tready prv_tready vec_tready out_tdata* out_tuser out_tvalid out_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$video_clock -min 0.0 $inputs
set_input_delay {*}$video_clock -max $budget $inputs
set_output_delay {*}$video_clock -min 0.0 $outputs
set_output_delay {*}$video_clock -max $budget $outputs

# clk_reg ports
set inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clock -min 0.0 $inputs
set_input_delay {*}$reg_clock -max $budget $inputs
set_output_delay {*}$reg_clock -min 0.0 $outputs
set_output_delay {*}$reg_clock -max $budget $outputs

# clk_fab ports, chain 8
set inputs [get_ports {fsw_in* scan_in[8]}]
set outputs [get_ports {fsw_out* scan_out[8]}]
set_input_delay {*}$fab_clock -min 0.0 $inputs
set_input_delay {*}$fab_clock -max $budget $inputs
set_output_delay {*}$fab_clock -min 0.0 $outputs
set_output_delay {*}$fab_clock -max $budget $outputs

# Toggles between clk_reg and clk_video enter two-flop synchronisers. In shift
# their flops load from the chain, so the functional wires keep the bound of
# functional mode and no hold check.
set toggles [get_cells {regs.config_request* regs.status_answer* regs.config_answer* regs.video_up* regs.status_request*}]
set first_stages [get_pins {regs.sync_config_request.meta*/D regs.sync_status_answer.meta*/D regs.sync_config_answer.meta*/D regs.sync_video_up.meta*/D regs.sync_status_request.meta*/D}]
set_max_delay 9.8765 -ignore_clock_latency -from $toggles -to $first_stages
set_false_path -hold -from $toggles -to $first_stages

# Holding registers and the registers that load them across the crossing, as
# in functional mode.
set config_hold [get_cells regs.config_hold*]
set status_hold [get_cells regs.status_hold*]
set_max_delay 9.8765 -ignore_clock_latency -from $config_hold -to [get_clocks clk_video]
set_false_path -hold -from $config_hold -to [get_clocks clk_video]
set_max_delay 9.8765 -ignore_clock_latency -from $status_hold -to [get_clocks clk_reg]
set_false_path -hold -from $status_hold -to [get_clocks clk_reg]
