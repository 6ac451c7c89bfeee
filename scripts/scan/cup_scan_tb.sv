`timescale 1ns / 1ps

// The kit's flop and latch models take their reset from a delayed copy that
// only $recrem drives. Verilator ignores that check and leaves the copy low,
// which holds every flop in reset, so the copy is driven from the pin here.
module cup_scan_reset_alias (
  input  logic pin,
  output wire  delayed
);

  assign delayed = pin;

endmodule

bind sg13g2_sdfrbpq_1 cup_scan_reset_alias reset_alias (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfrbpq_2 cup_scan_reset_alias reset_alias (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dllrq_1 cup_scan_reset_alias reset_alias (.pin(RESET_B), .delayed(delayed_RESET_B));

module cup_scan_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD = 40.0;
  localparam int MARGIN = 256;

  // shift mode, every clock port on one 25 MHz clock
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clock = ~clock;

  cup_top dut (
    .clk_video(clock),
    .clk_fab(clock),
    .clk_reg(clock),
    .rst_video_n(1'b1),
    .rst_fab_n(1'b1),
    .rst_reg_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cur_tdata(48'd0),
    .cur_tuser(4'd0),
    .cur_tvalid(1'b0),
    .cur_tlast(1'b0),
    .cur_tready(),
    .prv_tdata(20'd0),
    .prv_tuser(4'd0),
    .prv_tvalid(1'b0),
    .prv_tlast(1'b0),
    .prv_tready(),
    .vec_tdata(16'd0),
    .vec_tuser(3'd0),
    .vec_tvalid(1'b0),
    .vec_tlast(1'b0),
    .vec_tready(),
    .out_tdata(),
    .out_tuser(),
    .out_tvalid(),
    .out_tlast(),
    .out_tready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .fsw_in(256'd0),
    .fsw_out()
  );

  int lengths [CHAINS] = '{default: 0};
  int longest;
  int cycles;
  bit pattern [];
  logic [CHAINS-1:0] observed [];

  function automatic bit delayed_by(int chain, int delay);
    for (int n = delay; n < cycles; n++) begin
      if (observed[n][chain] != pattern[n - delay]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    bit [14:0] lfsr;
    bit ready;
    string list_name;
    string line;
    int list_file;

    // chain lengths from the stitch report, where a lockup latch shares the
    // position of the flop after it
    if (!$value$plusargs("chains=%s", list_name)) begin
      $display("FAIL chain list: no +chains= given");
      $finish;
    end
    list_file = $fopen(list_name, "r");
    if (list_file == 0) begin
      $display("FAIL chain list: cannot open %s", list_name);
      $finish;
    end
    while ($fgets(line, list_file) != 0) begin
      int chain;
      int position;
      string kind;
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s", chain, position, kind) != 3 || chain < 0 || chain >= CHAINS) begin
        $display("FAIL chain list: cannot read '%s'", line);
        $finish;
      end
      if (kind == "flop") begin
        if (position != lengths[chain]) begin
          $display("FAIL chain list: chain %0d has position %0d after %0d flops", chain, position, lengths[chain]);
          $finish;
        end
        lengths[chain]++;
      end
    end
    $fclose(list_file);

    ready = 1'b1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        $display("FAIL chain %0d: not in the chain list", chain);
        ready = 1'b0;
      end else if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    if (!ready) begin
      $finish;
    end

    // PRBS15, long enough that every chain gives out the whole pattern
    cycles = 2 * longest + MARGIN;
    lfsr = 15'h1;
    pattern = new[cycles];
    observed = new[cycles];
    for (int n = 0; n < cycles; n++) begin
      pattern[n] = lfsr[14];
      lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
    end

    // scan_out is read as the next bit goes in, so a chain of L flops shows
    // the bit driven L cycles earlier
    for (int n = 0; n < cycles; n++) begin
      @(negedge clock);
      observed[n] = scan_out;
      scan_in = {CHAINS{pattern[n]}};
    end

    // a broken chain is reported with the delay that it does show, if any,
    // checked over at least MARGIN bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = -1;
      if (delayed_by(chain, lengths[chain])) begin
        $display("pass chain %0d: %0d flops, pattern out after %0d cycles", chain, lengths[chain], lengths[chain]);
        continue;
      end
      for (int delay = 0; delay <= cycles - MARGIN && found < 0; delay++) begin
        if (delayed_by(chain, delay)) begin
          found = delay;
        end
      end
      if (found < 0) begin
        $display("FAIL chain %0d: %0d flops, pattern never seen at scan_out", chain, lengths[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, pattern out after %0d cycles", chain, lengths[chain], found);
      end
    end
    $display("shift done after %0d cycles", cycles);
    $finish;
  end

endmodule
