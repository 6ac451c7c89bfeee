module cup_mcfetch (
  input  logic clk,
  input  logic rst_n,
  input  logic adv,

  input  logic take,
  input  logic enabled,
  input  logic format,
  input  logic [9:0] pair,
  input  logic [9:0] last_pair,
  input  logic [15:0] vector,
  input  logic [5:0] row_offset,
  output logic read,
  output logic [9:0] addr0,
  output logic [9:0] addr1,
  output logic [1:0] slot0,
  output logic [1:0] slot1,

  input  logic [19:0] line0_addr0,
  input  logic [19:0] line0_addr1,
  input  logic [19:0] line1_addr0,
  input  logic [19:0] line1_addr1,
  output logic comp_valid,
  output logic [23:0] comp
);

  // vector to the previous-field grid
  logic signed [9:0] mv_x;
  logic signed [5:0] mv_y;
  logic signed [11:0] column;
  logic signed [11:0] column_next;
  logic [5:0] distance;
  logic [2:0] fx;
  logic [3:0] fy;
  logic reach;

  assign mv_x = vector[9:0];
  assign mv_y = vector[15:10];
  assign reach = mv_y >= -6'sd4 && mv_y <= 6'sd4;
  assign fx = vector[2:0];
  assign column = $signed({2'b00, pair}) + 12'(mv_x >>> 3);
  assign column_next = column + 12'sd1;

  always_comb begin
    if (column < 0) begin
      addr0 = '0;
    end else if (column > $signed({2'b00, last_pair})) begin
      addr0 = last_pair;
    end else begin
      addr0 = column[9:0];
    end
    if (column_next < 0) begin
      addr1 = '0;
    end else if (column_next > $signed({2'b00, last_pair})) begin
      addr1 = last_pair;
    end else begin
      addr1 = column_next[9:0];
    end
  end

  // distance below the newest stored line in sixteenths (16*J - T), 0 to 32 for vectors in reach
  always_comb begin
    if (format) begin
      distance = row_offset - vector[15:10];
    end else begin
      distance = row_offset - {vector[14:10], 1'b0};
    end
  end

  assign slot0 = distance[5:4] + {1'b0, distance[3:0] != 4'd0};
  assign slot1 = distance[5:4];
  assign fy = 4'd0 - distance[3:0];
  assign read = take && enabled && reach;

  // fraction pipeline up to the read registers
  logic [2:0] fx_stage [3];
  logic [3:0] fy_stage [3];
  logic valid_stage [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        fx_stage[s] <= '0;
        fy_stage[s] <= '0;
        valid_stage[s] <= 1'b0;
      end
    end else if (adv) begin
      fx_stage[0] <= fx;
      fy_stage[0] <= fy;
      valid_stage[0] <= read;
      for (int s = 1; s < 3; s++) begin
        fx_stage[s] <= fx_stage[s-1];
        fy_stage[s] <= fy_stage[s-1];
        valid_stage[s] <= valid_stage[s-1];
      end
    end
  end

  // horizontal interpolation, cb in the low half and cr in the high half
  // (8 - fx)*a + fx*b is computed as 8*a + fx*(b - a), which needs one multiplier
  logic signed [14:0] upper_step [2];
  logic signed [14:0] lower_step [2];
  logic [12:0] upper [2];
  logic [12:0] lower [2];
  logic [3:0] fy_held;
  logic valid_held;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      upper_step[c] = $signed({4'd0, fx_stage[2]}) * ($signed({5'd0, line0_addr1[10*c +: 10]}) - $signed({5'd0, line0_addr0[10*c +: 10]}));
      lower_step[c] = $signed({4'd0, fx_stage[2]}) * ($signed({5'd0, line1_addr1[10*c +: 10]}) - $signed({5'd0, line1_addr0[10*c +: 10]}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        upper[c] <= '0;
        lower[c] <= '0;
      end
      fy_held <= '0;
      valid_held <= 1'b0;
    end else if (adv) begin
      for (int c = 0; c < 2; c++) begin
        upper[c] <= 13'({line0_addr0[10*c +: 10], 3'd0} + upper_step[c]);
        lower[c] <= 13'({line1_addr0[10*c +: 10], 3'd0} + lower_step[c]);
      end
      fy_held <= fy_stage[2];
      valid_held <= valid_stage[2];
    end
  end

  // vertical interpolation, 16*upper + fy*(lower - upper) in the same way
  logic signed [18:0] vertical_step [2];
  logic [17:0] blend [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      vertical_step[c] = $signed({15'd0, fy_held}) * ($signed({6'd0, lower[c]}) - $signed({6'd0, upper[c]}));
      blend[c] = 18'({2'd0, upper[c], 4'd0} + vertical_step[c] + 19'sd16);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp <= '0;
      comp_valid <= 1'b0;
    end else if (adv) begin
      comp <= {blend[1][16:5], blend[0][16:5]};
      comp_valid <= valid_held;
    end
  end

endmodule
