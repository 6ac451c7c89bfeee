module cup_blend
  import cup_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     adv,

  input  logic                     column_valid,
  input  logic [GUIDE_ROWS*20-1:0] column_luma,
  output logic                     column_out_valid,
  output logic [9:0]               column_max,
  output logic [9:0]               column_min,

  input  logic                     fit_valid,
  input  logic [23:0]              fit_intra,
  input  logic [23:0]              fit_comp,
  input  logic [23:0]              fit_guide,
  input  logic [7:0]               fit_motion,
  input  logic [7:0]               motion_weight,
  output logic                     fit_out_valid,
  output logic [12:0]              fit_intra_residual,
  output logic [12:0]              fit_comp_residual,
  output logic [7:0]               fit_motion_target,

  input  logic                     mix_valid,
  input  logic                     mix_row_start,
  input  logic                     mix_comp_valid,
  input  logic                     mix_flag,
  input  logic [23:0]              mix_intra,
  input  logic [23:0]              mix_comp,
  input  logic [12:0]              mix_intra_residual,
  input  logic [12:0]              mix_comp_residual,
  input  logic [7:0]               mix_motion_target,
  input  logic [9:0]               mix_max_this,
  input  logic [9:0]               mix_min_this,
  input  logic [9:0]               mix_max_next,
  input  logic [9:0]               mix_min_next,
  input  logic [2:0]               blend_shift,
  output logic                     mix_out_valid,
  output logic [23:0]              mix_pair
);

  function automatic logic [9:0] larger(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [9:0] smaller(input logic [9:0] a, input logic [9:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [11:0] distance(input logic [11:0] a, input logic [11:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // column extremes, as a tree of at most three levels
  localparam int ROW_PAIRS = (GUIDE_ROWS + 1) / 2;

  logic [GUIDE_ROWS-1:0][9:0] row_high;
  logic [GUIDE_ROWS-1:0][9:0] row_low;
  logic [ROW_PAIRS-1:0][9:0]  pair_high;
  logic [ROW_PAIRS-1:0][9:0]  pair_low;
  logic [9:0]                 column_high;
  logic [9:0]                 column_low;

  for (genvar row = 0; row < GUIDE_ROWS; row++) begin : gen_rows
    assign row_high[row] = larger(column_luma[row*20 +: 10], column_luma[row*20+10 +: 10]);
    assign row_low[row] = smaller(column_luma[row*20 +: 10], column_luma[row*20+10 +: 10]);
  end

  for (genvar pair = 0; pair < ROW_PAIRS; pair++) begin : gen_row_pairs
    if (2 * pair + 1 < GUIDE_ROWS) begin : gen_two
      assign pair_high[pair] = larger(row_high[2*pair], row_high[2*pair+1]);
      assign pair_low[pair] = smaller(row_low[2*pair], row_low[2*pair+1]);
    end else begin : gen_one
      assign pair_high[pair] = row_high[2*pair];
      assign pair_low[pair] = row_low[2*pair];
    end
  end

  if (ROW_PAIRS > 1) begin : gen_halves
    assign column_high = larger(pair_high[0], pair_high[ROW_PAIRS-1]);
    assign column_low = smaller(pair_low[0], pair_low[ROW_PAIRS-1]);
  end else begin : gen_half
    assign column_high = pair_high[0];
    assign column_low = pair_low[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_out_valid <= 1'b0;
      column_max <= '0;
      column_min <= '0;
    end else if (adv) begin
      column_out_valid <= column_valid;
      column_max <= column_high;
      column_min <= column_low;
    end
  end

  // fit residuals and motion target
  logic [12:0] intra_residual;
  logic [12:0] comp_residual;
  logic [9:0]  motion_scaled;
  logic [7:0]  motion_target;

  assign intra_residual = 13'(distance(fit_intra[11:0], fit_guide[11:0])) + 13'(distance(fit_intra[23:12], fit_guide[23:12]));
  assign comp_residual = 13'(distance(fit_comp[11:0], fit_guide[11:0])) + 13'(distance(fit_comp[23:12], fit_guide[23:12]));
  assign motion_scaled = 10'((16'(fit_motion) * 16'(motion_weight)) >> 6);
  assign motion_target = (motion_scaled >= 10'd128) ? 8'd0 : 8'd128 - motion_scaled[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_out_valid <= 1'b0;
      fit_intra_residual <= '0;
      fit_comp_residual <= '0;
      fit_motion_target <= '0;
    end else if (adv) begin
      fit_out_valid <= fit_valid;
      fit_intra_residual <= intra_residual;
      fit_comp_residual <= comp_residual;
      fit_motion_target <= motion_target;
    end
  end

  // guide range over columns x-2 .. x+1
  // prior_* holds columns x-2 .. x, combined on the previous pair, so that
  // only one compare level sits in front of the target compare
  logic [9:0] last_high;
  logic [9:0] last_low;
  logic [9:0] prior_high;
  logic [9:0] prior_low;
  logic [9:0] left_high;
  logic [9:0] left_low;
  logic [9:0] near_high;
  logic [9:0] near_low;
  logic [9:0] window_high;
  logic [9:0] window_low;
  logic [9:0] range;

  assign left_high = mix_row_start ? 10'd0 : last_high;
  assign left_low = mix_row_start ? 10'd1023 : last_low;
  assign near_high = larger(mix_max_this, mix_max_next);
  assign near_low = smaller(mix_min_this, mix_min_next);

  assign window_high = larger(mix_row_start ? mix_max_this : prior_high, mix_max_next);
  assign window_low = smaller(mix_row_start ? mix_min_this : prior_low, mix_min_next);
  assign range = window_high - window_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_high <= '0;
      last_low <= '0;
      prior_high <= '0;
      prior_low <= '0;
    end else if (adv && mix_valid) begin
      last_high <= mix_max_this;
      last_low <= mix_min_this;
      prior_high <= larger(left_high, near_high);
      prior_low <= smaller(left_low, near_low);
    end
  end

  // target
  logic       poor_fit;
  logic [7:0] target;

  assign poor_fit = 14'(mix_comp_residual) > 14'(mix_intra_residual) + 14'({range, 2'b00});

  always_comb begin
    if (!mix_comp_valid || mix_flag) begin
      target = 8'd0;
    end else if (poor_fit) begin
      target = {1'b0, mix_motion_target[7:1]};
    end else begin
      target = mix_motion_target;
    end
  end

  logic             target_valid;
  logic             target_row_start;
  logic             target_comp_valid;
  logic [7:0]       target_weight;
  logic [2:0]       target_shift;
  logic [23:0]      target_intra;
  logic [1:0][12:0] target_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_row_start <= 1'b0;
      target_comp_valid <= 1'b0;
      target_weight <= '0;
      target_shift <= '0;
      target_intra <= '0;
      target_step <= '0;
    end else if (adv) begin
      target_valid <= mix_valid;
      target_row_start <= mix_row_start;
      target_comp_valid <= mix_comp_valid;
      target_weight <= target;
      target_shift <= blend_shift;
      target_intra <= mix_intra;
      // an invalid candidate comes from unwritten store words: keep it out of the product
      if (mix_comp_valid) begin
        target_step[0] <= 13'(mix_comp[11:0]) - 13'(mix_intra[11:0]);
        target_step[1] <= 13'(mix_comp[23:12]) - 13'(mix_intra[23:12]);
      end else begin
        target_step <= '0;
      end
    end
  end

  // weight recursion, one clock
  // no clamp: with t and w in 0 .. 128 the new weight always lies between them
  logic       weight_valid;
  logic [7:0] weight;
  logic [7:0] weight_base;
  logic [8:0] weight_error;
  logic [7:0] weight_change;
  logic [7:0] weight_next;

  assign weight_base = target_row_start ? 8'd0 : weight;
  assign weight_error = 9'(target_weight) - 9'(weight_base);
  assign weight_change = 8'($signed(weight_error) >>> target_shift);
  assign weight_next = target_comp_valid ? weight_base + weight_change : 8'd0;

  logic [23:0]      weight_intra;
  logic [1:0][12:0] weight_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      weight <= '0;
      weight_intra <= '0;
      weight_step <= '0;
    end else if (adv) begin
      weight_valid <= target_valid;
      if (target_valid) begin
        weight <= weight_next;
      end
      weight_intra <= target_intra;
      weight_step <= target_step;
    end
  end

  // mix, as i + ((m - i)*w + 64) >>> 7
  logic [23:0] mixed;

  for (genvar component = 0; component < 2; component++) begin : gen_mix
    logic signed [20:0] product;

    assign product = 21'($signed(weight_step[component])) * $signed({13'd0, weight});
    assign mixed[component*12 +: 12] = weight_intra[component*12 +: 12] + 12'((product + 21'sd64) >>> 7);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_out_valid <= 1'b0;
      mix_pair <= '0;
    end else if (adv) begin
      mix_out_valid <= weight_valid;
      mix_pair <= mixed;
    end
  end

endmodule
