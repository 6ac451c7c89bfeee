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

  // Clocked resets: what a holding register copies keeps its value through
  // the first two edges of its own clock after the reset asserts and is reset
  // on the third (interface document, sections Status crossing and Resets).
  // The synchronisers of this simulation never resolve late, so the third edge
  // is exact. A write taken before rst_reg_n asserts lands on the first edge;
  // STATUS, FLAGGED and FIELDS may still count events on the first two. Every
  // reset still asserted at its third edge is judged, the reset at start-up
  // among them.

  // what a holding register copies, by domain: 1 the register file, 0 the
  // status (STATUS, FLAGGED and FIELDS)
  function automatic logic [127:0] copied(int domain);
    if (domain == 1) return 128'(cup_tb.dut.regs.file);
    return 128'(cup_tb.dut.regs.status);
  endfunction

  // each domain's copied value as its last clock edge left it
  logic [127:0] copied_last [0:1];

  always @(posedge cup_tb.clk_video) begin
    #0.1;
    copied_last[0] = copied(0);
  end

  always @(posedge cup_tb.clk_reg) begin
    #0.1;
    copied_last[1] = copied(1);
  end

  // From the assertion of a domain's reset: the copied value must not change
  // at the assertion itself; value[0] is the value before it and value[1..3]
  // the value 0.1 ns after each of the next three edges of the domain's clock.
  // held is cleared if the reset is released before the third.
  task automatic follow_reset(int domain, output logic [127:0] value [0:3], output bit held);
    string name;
    string reset_name;
    name = domain == 1 ? "register file" : "status";
    reset_name = domain == 1 ? "rst_reg_n" : "rst_video_n";
    value[0] = copied_last[domain];
    held = 1;
    #0.001;
    if (copied(domain) !== value[0])
      cup_tb.fail($sformatf("crossing: the %s changed from %h to %h at the assertion of %s", name, value[0],
                            copied(domain), reset_name));
    for (int edge_no = 1; edge_no <= 3; edge_no++) begin
      if (domain == 1) @(posedge cup_tb.clk_reg);
      else @(posedge cup_tb.clk_video);
      #0.1;
      value[edge_no] = copied(domain);
      if ((domain == 1 ? cup_tb.rst_reg_n : cup_tb.rst_video_n) !== 1'b0) held = 0;
    end
  endtask

  always @(negedge cup_tb.rst_reg_n) begin
    logic [127:0] file_edge [0:3];
    bit held;
    follow_reset(1, file_edge, held);
    if (held) begin
      if (file_edge[2] !== file_edge[1])
        cup_tb.fail($sformatf("crossing: the register file changed on the second clk_reg edge of a register reset, %h then %h",
                              file_edge[1], file_edge[2]));
      if (file_edge[3] !== 128'(cup_tb.dut.regs.RESET_SETTINGS))
        cup_tb.fail($sformatf("crossing: the register file holds %h on the third clk_reg edge of a register reset", file_edge[3]));
      $display("crossing: register file %h kept through two clk_reg edges of rst_reg_n and reset on the third at %0.3f ns",
               file_edge[2], cup_tb.last_rise[1]);
    end
  end

  // the video side's copy of the clear bit on its last three clk_video edges:
  // a clear taken there may still reach the status in the reset's first edges
  logic [2:0] clear_seen_edges;

  initial clear_seen_edges = '0;

  always @(posedge cup_tb.clk_video) begin
    #0.1;
    clear_seen_edges = {clear_seen_edges[1:0], cup_tb.dut.regs.clear_seen};
  end

  always @(negedge cup_tb.rst_video_n) begin
    logic [127:0] status_edge [0:3];
    bit held;
    bit clearing;
    clearing = clear_seen_edges !== 3'b000 && clear_seen_edges !== 3'b111;
    follow_reset(0, status_edge, held);
    if (held) begin
      if (!clearing && status_edge[0] !== 128'd0 && status_edge[0] !== 128'bx && status_edge[2] === 128'd0)
        cup_tb.fail($sformatf("crossing: the status %h was reset before the third clk_video edge of a video reset",
                              status_edge[0]));
      if (status_edge[3] !== 128'd0)
        cup_tb.fail($sformatf("crossing: the status holds %h on the third clk_video edge of a video reset", status_edge[3]));
      $display("crossing: status %h then %h on the second clk_video edge of rst_video_n and reset on the third at %0.3f ns",
               status_edge[0], status_edge[2], cup_tb.last_rise[0]);
    end
  end

endmodule
