module cup_crossing;

  cup_tb cup_tb ();

  // Where a holding register meets a reset, each even bit takes the source's
  // value after the reset changed it and each odd bit its value before the
  // edge. A source that the reset leaves alone gives the value the edge took.
  localparam logic [63:0] AFTER_BITS = 64'h5555_5555_5555_5555;

  function automatic logic [63:0] mix(logic [63:0] kept, logic [63:0] changed);
    return (kept & ~AFTER_BITS) | (changed & AFTER_BITS);
  endfunction

  // time to the next rising edge of a bench clock, less a margin
  function automatic real before_rise(int clock, real margin);
    return cup_tb.last_rise[clock] + cup_tb.rise_period[clock] - $realtime - margin;
  endfunction

  // up flag: one more clk_reg edge low after a video reset

  bit up_armed;
  bit up_last;

  initial begin
    up_armed = 0;
    up_last = 0;
  end

  always @(negedge cup_tb.rst_video_n) begin
    if (cup_tb.delay_up_rise) up_armed = 1;
  end

  // The synchroniser's output is set back to 0 just after the edge where it
  // rose, and its own flop sets it again on the next edge. A force would
  // outlast that edge, since a released variable keeps the forced value until
  // its next assignment.
  always @(posedge cup_tb.clk_reg) begin
    #0.1;
    if (up_armed && !up_last && cup_tb.dut.regs.video_seen === 1'b1) begin
      cup_tb.dut.regs.video_seen = 1'b0;
      up_armed = 0;
      cup_tb.delay_up_rise = 0;
      cup_tb.up_delayed_edge = cup_tb.last_rise[1] + cup_tb.rise_period[1];
      $display("crossing: video_seen held low through the clk_reg edge at %0.3f ns", cup_tb.up_delayed_edge);
    end
    up_last = cup_tb.dut.regs.video_seen;
  end

  // settings hold: rst_reg_n on a load edge with the request high

  logic [63:0] file_before;
  logic [63:0] file_after;
  logic [63:0] hold_taken;
  logic [1:0] mode_before;
  logic [1:0] mode_after;

  always @(negedge cup_tb.clk_reg) begin
    if (cup_tb.reg_reset_on_load && cup_tb.dut.regs.config_send === 1'b1 &&
        cup_tb.dut.regs.config_request === 1'b1) begin
      cup_tb.reg_reset_on_load = 0;
      #(before_rise(1, 0.002));
      file_before = 64'(cup_tb.dut.regs.file);
`ifdef DETECT_MODE
      mode_before = cup_tb.dut.regs.file_mode;
`endif
      cup_tb.rst_reg_n = 0;
      #0.001;
      file_after = 64'(cup_tb.dut.regs.file);
`ifdef DETECT_MODE
      mode_after = cup_tb.dut.regs.file_mode;
`endif
      #0.002;
      hold_taken = 64'(cup_tb.dut.regs.config_hold);
      cup_tb.dut.regs.config_hold = mix(file_before, file_after);
`ifdef DETECT_MODE
      cup_tb.dut.regs.hold_mode = 2'(mix(64'(mode_before), 64'(mode_after)));
`endif
      $display("crossing: rst_reg_n asserted on the settings load at %0.3f ns, file %h then %h, hold %h for %h",
               cup_tb.last_rise[1], file_before, file_after, 64'(cup_tb.dut.regs.config_hold), hold_taken);
`ifdef DETECT_MODE
      $display("crossing: mode %b then %b, hold %b", mode_before, mode_after, cup_tb.dut.regs.hold_mode);
`endif
    end
  end

  // status hold: rst_video_n on a load edge with the request high

  logic [127:0] status_before;
  logic [127:0] status_after;
  logic [127:0] status_taken;

  always @(negedge cup_tb.clk_video) begin
    if (cup_tb.video_reset_on_load && cup_tb.dut.regs.status_send === 1'b1 &&
        cup_tb.dut.regs.status_request === 1'b1) begin
      cup_tb.video_reset_on_load = 0;
      #(before_rise(0, 0.002));
      status_before = 128'(cup_tb.dut.regs.status);
      cup_tb.rst_video_n = 0;
      #0.001;
      status_after = 128'(cup_tb.dut.regs.status);
      #0.002;
      status_taken = 128'(cup_tb.dut.regs.status_hold);
      cup_tb.dut.regs.status_hold = {mix(status_before[127:64], status_after[127:64]),
                                     mix(status_before[63:0], status_after[63:0])};
      $display("crossing: rst_video_n asserted on the status load at %0.3f ns, status %h then %h, hold %h for %h",
               cup_tb.last_rise[0], status_before, status_after, 128'(cup_tb.dut.regs.status_hold), status_taken);
    end
  end

endmodule
