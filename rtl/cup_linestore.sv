module cup_linestore
  import cup_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic adv,
  input  logic scan_mode,

  input  logic take_row,
  input  logic take_chroma,
  input  logic take_prv,
  input  logic line_end,
  input  logic [9:0] pair,
  input  logic [19:0] prv_data,
  input  logic prv_read,
  input  logic [9:0] prv_addr0,
  input  logic [9:0] prv_addr1,
  input  logic [1:0] prv_slot0,
  input  logic [1:0] prv_slot1,

  input  logic [19:0] chroma_behind,
  input  logic [19:0] luma_behind,

  output logic [19:0] tap0,
  output logic [19:0] tap1,
  output logic [19:0] tap2,
  output logic [LUMA_STORES*20-1:0] luma_rows,
  output logic [19:0] prv_line0_addr0,
  output logic [19:0] prv_line0_addr1,
  output logic [19:0] prv_line1_addr0,
  output logic [19:0] prv_line1_addr1
);

  localparam int STORES = 6 + LUMA_STORES;

  // the macros and every register of this unit see advancing edges only. A macro read cannot
  // be held by an enable, and the read registers must take DOUT with no mux in front.
  logic store_clk;

  cup_clock_gate store_gate (
    .clk(clk),
    .enable(adv),
    .test_enable(scan_mode),
    .gated_clk(store_clk)
  );

  // macro pins, 0 to 2 for current chroma, 3 to 5 for previous chroma, 6 up for luma. Pins
  // that always carry the same value come from one register: the read address and enable of
  // the stores read each row, the write address and data of each group, and a write port's
  // enable and write enable.
  logic a_enable [STORES];
  logic [9:0] a_addr [STORES];
  logic [31:0] a_dout [STORES];
  logic [19:0] a_data [STORES];
  logic b_enable [STORES];
  logic b_write [STORES];
  logic b_read [STORES];
  logic [9:0] b_addr [STORES];
  logic [19:0] b_din [STORES];
  logic [31:0] b_dout [STORES];
  logic [19:0] b_data [STORES];

  logic row_read;
  logic [9:0] row_addr;
  logic [9:0] chroma_write_addr;
  logic [19:0] chroma_write_data;
  logic [9:0] luma_write_addr;
  logic [19:0] luma_write_data;
  logic row_write [STORES];
  logic prv_a_enable [3];
  logic [9:0] prv_a_addr [3];
  logic prv_b_enable [3];
  logic prv_b_write [3];
  logic [9:0] prv_b_addr [3];
  logic [19:0] prv_b_din [3];

  for (genvar i = 0; i < STORES; i++) begin : pins
    if (i < 3 || i >= 6) begin : row_store
      assign a_enable[i] = row_read;
      assign a_addr[i] = row_addr;
      assign b_enable[i] = row_write[i];
      assign b_write[i] = row_write[i];
      assign b_read[i] = 1'b0;
      assign b_addr[i] = i < 3 ? chroma_write_addr : luma_write_addr;
      assign b_din[i] = i < 3 ? chroma_write_data : luma_write_data;
    end else begin : prv_store
      assign a_enable[i] = prv_a_enable[i-3];
      assign a_addr[i] = prv_a_addr[i-3];
      assign b_enable[i] = prv_b_enable[i-3];
      assign b_write[i] = prv_b_write[i-3];
      assign b_read[i] = prv_a_enable[i-3];
      assign b_addr[i] = prv_b_addr[i-3];
      assign b_din[i] = prv_b_din[i-3];
    end
  end

  for (genvar i = 0; i < STORES; i++) begin : store
    cup_sram_2p macro (
      .clk(store_clk),
      .a_men(a_enable[i]),
      .a_wen(1'b0),
      .a_ren(a_enable[i]),
      .a_addr(a_addr[i]),
      .a_din(32'd0),
      .a_dout(a_dout[i]),
      .b_men(b_enable[i]),
      .b_wen(b_write[i]),
      .b_ren(b_read[i]),
      .b_addr(b_addr[i]),
      .b_din({12'd0, b_din[i]}),
      .b_dout(b_dout[i])
    );
  end

  // macros holding S0, Q0 and the oldest luma row
  logic [1:0] chroma_head;
  logic [1:0] prv_head;
  logic [1:0] luma_head;

  function automatic logic [1:0] next3(input logic [1:0] value);
    return value == 2'd2 ? 2'd0 : value + 2'd1;
  endfunction

  function automatic logic [1:0] add3(input logic [1:0] value, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, value} + {1'b0, step};
    return sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] luma_slot(input logic [1:0] value, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, value} + {1'b0, step};
    return sum >= 3'(LUMA_STORES) ? 2'(sum - 3'(LUMA_STORES)) : sum[1:0];
  endfunction

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_head <= '0;
      prv_head <= '0;
      luma_head <= '0;
    end else begin
      if (take_chroma && line_end) begin
        chroma_head <= next3(chroma_head);
      end
      if (take_prv && line_end) begin
        prv_head <= next3(prv_head);
      end
      if (take_row && line_end) begin
        luma_head <= luma_slot(luma_head, 2'(1 % LUMA_STORES));
      end
    end
  end

  // slot s is line J - s, held in Q(2 - s)
  logic [1:0] prv_macro0;
  logic [1:0] prv_macro1;

  assign prv_macro0 = add3(prv_head, 2'd2 - prv_slot0);
  assign prv_macro1 = add3(prv_head, 2'd2 - prv_slot1);

  // read and previous-field write registers
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_read <= 1'b0;
      row_addr <= '0;
      for (int i = 0; i < 3; i++) begin
        prv_a_enable[i] <= 1'b0;
        prv_a_addr[i] <= '0;
        prv_b_enable[i] <= 1'b0;
        prv_b_write[i] <= 1'b0;
        prv_b_addr[i] <= '0;
        prv_b_din[i] <= '0;
      end
    end else begin
      row_read <= take_row;
      if (take_row) begin
        row_addr <= pair;
      end
      for (int i = 0; i < 3; i++) begin
        if (take_prv && prv_head == 2'(i)) begin
          prv_a_enable[i] <= 1'b0;
          prv_b_enable[i] <= 1'b1;
          prv_b_write[i] <= 1'b1;
          prv_b_addr[i] <= pair;
          prv_b_din[i] <= prv_data;
        end else if (prv_read && (prv_macro0 == 2'(i) || prv_macro1 == 2'(i))) begin
          prv_a_enable[i] <= 1'b1;
          prv_a_addr[i] <= prv_addr0;
          prv_b_enable[i] <= 1'b1;
          prv_b_write[i] <= 1'b0;
          prv_b_addr[i] <= prv_addr1;
        end else begin
          prv_a_enable[i] <= 1'b0;
          prv_b_enable[i] <= 1'b0;
          prv_b_write[i] <= 1'b0;
        end
      end
    end
  end

  // slot pointers and write-behind requests, carried to the read registers
  logic [1:0] chroma_head_stage [2];
  logic [1:0] luma_head_stage [2];
  logic [1:0] prv_macro0_stage [2];
  logic [1:0] prv_macro1_stage [2];
  logic chroma_write_stage [2];
  logic luma_write_stage [2];
  logic [9:0] pair_stage [2];

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        chroma_head_stage[s] <= '0;
        luma_head_stage[s] <= '0;
        prv_macro0_stage[s] <= '0;
        prv_macro1_stage[s] <= '0;
      end
      for (int s = 0; s < 2; s++) begin
        chroma_write_stage[s] <= 1'b0;
        luma_write_stage[s] <= 1'b0;
        pair_stage[s] <= '0;
      end
    end else begin
      chroma_head_stage[0] <= chroma_head;
      luma_head_stage[0] <= luma_head;
      prv_macro0_stage[0] <= prv_macro0;
      prv_macro1_stage[0] <= prv_macro1;
      chroma_write_stage[0] <= take_chroma;
      luma_write_stage[0] <= take_row;
      pair_stage[0] <= pair;
      chroma_head_stage[1] <= chroma_head_stage[0];
      luma_head_stage[1] <= luma_head_stage[0];
      prv_macro0_stage[1] <= prv_macro0_stage[0];
      prv_macro1_stage[1] <= prv_macro1_stage[0];
      chroma_write_stage[1] <= chroma_write_stage[0];
      luma_write_stage[1] <= luma_write_stage[0];
      pair_stage[1] <= pair_stage[0];
    end
  end

  // write-behind into the oldest slot, two clocks after the read of the address
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_write_addr <= '0;
      chroma_write_data <= '0;
      luma_write_addr <= '0;
      luma_write_data <= '0;
      for (int i = 0; i < STORES; i++) begin
        row_write[i] <= 1'b0;
      end
    end else begin
      if (chroma_write_stage[1]) begin
        chroma_write_addr <= pair_stage[1];
        chroma_write_data <= chroma_behind;
      end
      if (luma_write_stage[1]) begin
        luma_write_addr <= pair_stage[1];
        luma_write_data <= luma_behind;
      end
      for (int i = 0; i < 3; i++) begin
        row_write[i] <= chroma_write_stage[1] && chroma_head_stage[1] == 2'(i);
      end
      for (int i = 3; i < 6; i++) begin
        row_write[i] <= 1'b0;
      end
      for (int i = 6; i < STORES; i++) begin
        row_write[i] <= luma_write_stage[1] && luma_head_stage[1] == 2'(i - 6);
      end
    end
  end

  // read registers beside the macro outputs
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STORES; i++) begin
        a_data[i] <= '0;
        b_data[i] <= '0;
      end
    end else begin
      for (int i = 0; i < STORES; i++) begin
        a_data[i] <= a_dout[i][19:0];
      end
      for (int i = 3; i < 6; i++) begin
        b_data[i] <= b_dout[i][19:0];
      end
    end
  end

  // read selects, decoded one stage early because each drives twenty bits of multiplexer. Tap
  // t reads store i when the head slot is i - t (mod 3), and luma row d reads store i when the
  // luma head is i + 1 + d (mod LUMA_STORES), so one register per head value serves them all.
  logic [2:0] chroma_head_is;
  logic [LUMA_STORES-1:0] luma_head_is;
  logic [2:0] tap_select [3];
  logic [LUMA_STORES-1:0] luma_select [LUMA_STORES];
  logic [2:0] prv_select0;
  logic [2:0] prv_select1;

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_head_is <= '0;
      luma_head_is <= '0;
      prv_select0 <= '0;
      prv_select1 <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        chroma_head_is[i] <= chroma_head_stage[1] == 2'(i);
        prv_select0[i] <= prv_macro0_stage[1] == 2'(i);
        prv_select1[i] <= prv_macro1_stage[1] == 2'(i);
      end
      for (int i = 0; i < LUMA_STORES; i++) begin
        luma_head_is[i] <= luma_head_stage[1] == 2'(i);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      for (int i = 0; i < 3; i++) begin
        tap_select[t][i] = chroma_head_is[(i + 3 - t) % 3];
      end
    end
    for (int d = 0; d < LUMA_STORES; d++) begin
      for (int i = 0; i < LUMA_STORES; i++) begin
        luma_select[d][i] = luma_head_is[(i + 1 + d) % LUMA_STORES];
      end
    end
  end

  // read data in window order
  always_comb begin
    tap0 = '0;
    tap1 = '0;
    tap2 = '0;
    prv_line0_addr0 = '0;
    prv_line0_addr1 = '0;
    prv_line1_addr0 = '0;
    prv_line1_addr1 = '0;
    for (int i = 0; i < 3; i++) begin
      tap0 = tap0 | (a_data[i] & {20{tap_select[0][i]}});
      tap1 = tap1 | (a_data[i] & {20{tap_select[1][i]}});
      tap2 = tap2 | (a_data[i] & {20{tap_select[2][i]}});
      prv_line0_addr0 = prv_line0_addr0 | (a_data[3+i] & {20{prv_select0[i]}});
      prv_line0_addr1 = prv_line0_addr1 | (b_data[3+i] & {20{prv_select0[i]}});
      prv_line1_addr0 = prv_line1_addr0 | (a_data[3+i] & {20{prv_select1[i]}});
      prv_line1_addr1 = prv_line1_addr1 | (b_data[3+i] & {20{prv_select1[i]}});
    end
    luma_rows = '0;
    for (int d = 0; d < LUMA_STORES; d++) begin
      for (int i = 0; i < LUMA_STORES; i++) begin
        luma_rows[20*d +: 20] = luma_rows[20*d +: 20] | (a_data[6+i] & {20{luma_select[d][i]}});
      end
    end
  end

endmodule
