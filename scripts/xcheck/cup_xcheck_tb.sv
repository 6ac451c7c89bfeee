`timescale 1ns / 1fs

module cup_xcheck_tb;

  // ports, with every input but the streams known from power-up
  `include "cup_top_dut.svh"

  // resets at their minimum lengths
  localparam real RESET_START = 50.0;
  localparam real VIDEO_RESET = 100.0;
  localparam real REG_RESET = 100.0;
  localparam real FAB_RESET = 30.0;

  // two synchroniser stages and two more clocks before the first check
  localparam int SETTLE_CLOCKS = 4;
  localparam real WINDOW = 2000.0;

  // one small 4:2:2 top field, so that output rows appear inside the window
  localparam int PAIRS = 8;
  localparam int LINES = 4;
  localparam int CUR_BEATS = (3 + 2 * LINES) * PAIRS;
  localparam int PRV_BEATS = (LINES + 2) * PAIRS;
  localparam int VEC_BEATS = 2 * LINES * PAIRS / 8;
  localparam int OUT_BEATS = 2 * LINES * PAIRS;

  localparam logic [7:0] ADDR_GEOMETRY = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam int REG_TIMEOUT = 8;

  // clocks, started apart because they are asynchronous
  initial begin
    #0.9;
    forever #(VIDEO_PERIOD / 2.0) clk_video = ~clk_video;
  end

  initial begin
    #2.3;
    forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  initial begin
    #4.1;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // stimulus state
  logic streams_on = 1'b0;
  int cur_count = 0;
  int prv_count = 0;
  int vec_count = 0;
  int out_count = 0;
  int video_cycle = 0;

  // output samples for the stimulus, taken mid-cycle to stay clear of the
  // clock edge in a zero-delay netlist
  logic cur_ready_seen = 1'b0;
  logic prv_ready_seen = 1'b0;
  logic vec_ready_seen = 1'b0;
  logic out_valid_seen = 1'b0;
  logic reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;

  always @(negedge clk_video) begin
    cur_ready_seen = cur_tready;
    prv_ready_seen = prv_tready;
    vec_ready_seen = vec_tready;
    out_valid_seen = out_tvalid;
  end

  always @(negedge clk_reg) begin
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
  end

  // stream sources
  function automatic logic [47:0] pattern(input int index);
    logic [63:0] mixed;
    mixed = 64'(index + 1) * 64'h9E37_79B9_7F4A_7C15;
    return mixed[63:16];
  endfunction

  assign cur_tvalid = streams_on && cur_count < CUR_BEATS;
  assign cur_tdata = pattern(cur_count);
  assign cur_tuser = {2'd0, 1'b0, cur_count == 0};
  assign cur_tlast = cur_count % PAIRS == PAIRS - 1;

  // previous field of the other parity, which the first field after reset drops
  logic [47:0] prv_word;

  assign prv_tvalid = streams_on && prv_count < PRV_BEATS;
  assign prv_word = pattern(prv_count + 1000);
  assign prv_tdata = prv_word[19:0];
  assign prv_tuser = {2'd0, 1'b1, prv_count == 0};
  assign prv_tlast = prv_count % PAIRS == PAIRS - 1;

  assign vec_tvalid = streams_on && vec_count < VEC_BEATS;
  assign vec_tdata = {6'd1, 10'd5};
  assign vec_tuser = {2'd0, vec_count == 0};
  assign vec_tlast = vec_count % (PAIRS / 8) == PAIRS / 8 - 1;

  always @(posedge clk_video) begin
    video_cycle <= video_cycle + 1;
    if (cur_tvalid && cur_ready_seen === 1'b1) begin
      cur_count <= cur_count + 1;
    end
    if (prv_tvalid && prv_ready_seen === 1'b1) begin
      prv_count <= prv_count + 1;
    end
    if (vec_tvalid && vec_ready_seen === 1'b1) begin
      vec_count <= vec_count + 1;
    end
    if (out_valid_seen === 1'b1 && out_tready) begin
      out_count <= out_count + 1;
    end
    out_tready <= video_cycle % 7 != 3;
  end

  always @(posedge clk_fab) begin
    fsw_in <= {8{fsw_in[31:0] * 32'd1664525 + 32'd1013904223}};
  end

  // register port
  int write_acks = 0;
  int read_acks = 0;
  logic [31:0] status_read = '0;

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    bit acked;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    acked = 1'b0;
    for (int cycle = 0; cycle < REG_TIMEOUT && !acked; cycle++) begin
      @(posedge clk_reg);
      acked = reg_ack_seen === 1'b1;
    end
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    if (acked && write) begin
      write_acks = write_acks + 1;
    end
    if (acked && !write) begin
      read_acks = read_acks + 1;
      status_read = reg_rdata_seen;
    end
  endtask

  // check windows, one per clock domain
  logic video_window = 1'b0;
  logic fab_window = 1'b0;
  logic reg_window = 1'b0;
  realtime window_end = 0.0;

  initial begin
    #RESET_START;
    rst_video_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        #FAB_RESET;
        rst_fab_n = 1'b1;
        repeat (SETTLE_CLOCKS) @(posedge clk_fab);
        fab_window = 1'b1;
      end
      begin
        #VIDEO_RESET;
        rst_video_n = 1'b1;
        repeat (SETTLE_CLOCKS) @(posedge clk_video);
        video_window = 1'b1;
      end
      begin
        #REG_RESET;
        rst_reg_n = 1'b1;
        repeat (SETTLE_CLOCKS) @(posedge clk_reg);
        window_end = $realtime + WINDOW;
        reg_window = 1'b1;
      end
    join
  end

  // shrink the picture and give the settings time to reach the video side
  // before the field starts, then read STATUS once the field is out
  initial begin
    wait (reg_window && video_window);
    reg_access(1'b1, ADDR_GEOMETRY, {6'd0, 10'(LINES), 6'd0, 10'(PAIRS)});
    repeat (15) @(posedge clk_reg);
    @(posedge clk_video);
    streams_on <= 1'b1;
    while (out_count < OUT_BEATS && $realtime < window_end - 200.0) begin
      @(posedge clk_reg);
    end
    reg_access(1'b0, ADDR_STATUS, 32'd0);
  end

  // control outputs
  cup_xcheck_probe #(.NAME("cur_tready")) probe_cur_tready (.clk(clk_video), .enable(video_window), .value(cur_tready));
  cup_xcheck_probe #(.NAME("prv_tready")) probe_prv_tready (.clk(clk_video), .enable(video_window), .value(prv_tready));
  cup_xcheck_probe #(.NAME("vec_tready")) probe_vec_tready (.clk(clk_video), .enable(video_window), .value(vec_tready));
  cup_xcheck_probe #(.NAME("out_tvalid")) probe_out_tvalid (.clk(clk_video), .enable(video_window), .value(out_tvalid));
  cup_xcheck_probe #(.NAME("out_tuser")) probe_out_tuser (.clk(clk_video), .enable(video_window), .value(out_tuser));
  cup_xcheck_probe #(.NAME("out_tlast")) probe_out_tlast (.clk(clk_video), .enable(video_window), .value(out_tlast));
  cup_xcheck_probe #(.NAME("reg_ack")) probe_reg_ack (.clk(clk_reg), .enable(reg_window), .value(reg_ack));
  cup_xcheck_probe #(.NAME("scan_out"), .WIDTH(9)) probe_scan_out (.clk(clk_video), .enable(video_window), .value(scan_out));

  // data outputs, while their valid or acknowledge is high
  cup_xcheck_probe #(.NAME("out_tdata"), .WIDTH(24)) probe_out_tdata (
    .clk(clk_video),
    .enable(video_window && out_tvalid === 1'b1),
    .value(out_tdata)
  );

  cup_xcheck_probe #(.NAME("reg_rdata"), .WIDTH(32)) probe_reg_rdata (
    .clk(clk_reg),
    .enable(reg_window && reg_ack === 1'b1),
    .value(reg_rdata)
  );

  cup_xcheck_probe #(.NAME("fsw_out"), .WIDTH(256)) probe_fsw_out (.clk(clk_fab), .enable(fab_window), .value(fsw_out));

  // handshakes, so that the window saw traffic and not only idle ports
  task automatic traffic(input string name, input int count, input int expected);
    if (count == 0) begin
      $display("FAIL %0s: no transfer in the window", name);
    end else begin
      $display("pass %0s: %0d of %0d transfers", name, count, expected);
    end
  endtask

  initial begin
    wait (reg_window);
    #(window_end - $realtime);
    video_window = 1'b0;
    fab_window = 1'b0;
    reg_window = 1'b0;

    probe_cur_tready.report();
    probe_prv_tready.report();
    probe_vec_tready.report();
    probe_out_tvalid.report();
    probe_out_tuser.report();
    probe_out_tlast.report();
    probe_reg_ack.report();
`ifndef XCHECK_LAYOUT
    probe_scan_out.report();
`else
    $display("note scan_out: not judged on a stitched netlist, where it shows the last flop of each chain");
`endif
    probe_out_tdata.report();
    probe_reg_rdata.report();
    probe_fsw_out.report();

    traffic("cur beats", cur_count, CUR_BEATS);
    traffic("prv beats", prv_count, PRV_BEATS);
    traffic("vec beats", vec_count, VEC_BEATS);
    traffic("out beats", out_count, OUT_BEATS);
    traffic("register write", write_acks, 1);
    traffic("register read", read_acks, 1);

    $display("window closed at %0.3f ns, STATUS read 0x%08h", $realtime, status_read);
    $finish;
  end

endmodule
