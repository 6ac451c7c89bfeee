module cup_revb_patch (
  input  logic       clk_reg,
  input  logic       srst_reg_n,
  input  logic       clk_video,
  input  logic       rst_video_n,
  input  logic       reg_req,
  input  logic       reg_we,
  input  logic       reg_ack,
  input  logic [7:2] reg_addr,
  input  logic       taken,
  input  logic       taken_we,
  input  logic [7:2] taken_addr,
  input  logic [3:2] taken_data,
  input  logic       config_send,
  input  logic       config_take,
  input  logic       settings_load,
  input  logic       read_flag_raw,
  input  logic [3:0] rdata_d_old,
  output logic       mix_flag,
  output logic [3:0] rdata_d_new
);

  // The registers carry the flat names that revision B's synthesis gives
  // them, so that the spare flops' output nets can take those names. The
  // pending copy is named after the output port that it drives there.
  logic [1:0] \regs.file_mode ;
  logic [1:0] \regs.hold_mode ;
  logic [1:0] \regs.config_detect_mode ;
  logic [1:0] \field_ctrl.detect_mode ;

  // register port decode, reads on the sampling edge and writes one edge later
  logic access;
  logic address_control;
  logic address_identity;
  logic write_control;
  logic read_control;
  logic read_identity;

  assign access = reg_req & ~reg_ack;
  assign address_control = reg_addr == 6'd0;
  assign address_identity = reg_addr == 6'd7;
  assign write_control = taken & taken_we & (taken_addr == 6'd0);
  assign read_control = access & ~reg_we & address_control;
  assign read_identity = access & ~reg_we & address_identity;

  // register file
  always_ff @(posedge clk_reg) begin
    if (!srst_reg_n) begin
      \regs.file_mode <= 2'd0;
    end else if (write_control) begin
      \regs.file_mode <= taken_data;
    end
  end

  // holding register, no reset like the other settings it travels with
  always_ff @(posedge clk_reg) begin
    if (config_send) begin
      \regs.hold_mode <= \regs.file_mode ;
    end
  end

  // pending copy
  always_ff @(posedge clk_video or negedge rst_video_n) begin
    if (!rst_video_n) begin
      \regs.config_detect_mode <= 2'd0;
    end else if (config_take) begin
      \regs.config_detect_mode <= \regs.hold_mode ;
    end
  end

  // active copy, loaded between fields
  always_ff @(posedge clk_video or negedge rst_video_n) begin
    if (!rst_video_n) begin
      \field_ctrl.detect_mode <= 2'd0;
    end else if (settings_load) begin
      \field_ctrl.detect_mode <= \regs.config_detect_mode ;
    end
  end

  // flag as the blend reads it
  assign mix_flag = (\field_ctrl.detect_mode == 2'd2) | ((\field_ctrl.detect_mode != 2'd1) & read_flag_raw);

  // read data ahead of reg_rdata: IDENTITY bits 1:0 and CONTROL[3:2]
  assign rdata_d_new[0] = rdata_d_old[0] & ~read_identity;
  assign rdata_d_new[1] = rdata_d_old[1] | read_identity;
  assign rdata_d_new[2] = rdata_d_old[2] | (read_control & \regs.file_mode [0]);
  assign rdata_d_new[3] = rdata_d_old[3] | (read_control & \regs.file_mode [1]);

endmodule
