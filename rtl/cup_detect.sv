module cup_detect
  import cup_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adv,
  input  logic        field_start,
  input  logic        in_valid,
  input  logic        in_missing,
  input  logic [6:0]  in_block,
  input  logic        in_block_last,
  input  logic        in_comp_valid,
  input  logic [23:0] in_comp,
  input  logic [19:0] in_tap1,
  input  logic [19:0] in_tap2,
  input  logic [15:0] threshold,
  output logic        out_valid,
  output logic        out_block_done,
  output logic        out_flag_pulse,
  input  logic [6:0]  read_block,
  output logic        read_flag
);

  // pair residuals
  logic [1:0][11:0] frame_term;
  logic [1:0][9:0]  field_term;

  for (genvar component = 0; component < 2; component++) begin : gen_terms
    logic [11:0] comp;
    logic [9:0]  upper;
    logic [9:0]  lower;
    logic [12:0] frame_difference;
    logic [10:0] field_difference;

    assign comp = in_comp[component*12 +: 12];
    assign upper = in_tap1[component*10 +: 10];
    assign lower = in_tap2[component*10 +: 10];

    assign frame_difference = 13'(comp) - 13'({upper, 1'b0}) - 13'({lower, 1'b0});
    assign field_difference = 11'(upper) - 11'(lower);

    assign frame_term[component] = frame_difference[12] ? 12'(-frame_difference) : frame_difference[11:0];
    assign field_term[component] = field_difference[10] ? 10'(-field_difference) : field_difference[9:0];
  end

  // stage 1
  logic        stage_valid;
  logic        stage_missing;
  logic [6:0]  stage_block;
  logic        stage_last;
  logic        stage_comp_valid;
  logic [12:0] stage_frame;
  logic [10:0] stage_field;
  logic [15:0] stage_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_missing <= 1'b0;
      stage_block <= '0;
      stage_last <= 1'b0;
      stage_comp_valid <= 1'b0;
      stage_frame <= '0;
      stage_field <= '0;
      stage_threshold <= '0;
    end else if (adv) begin
      stage_valid <= in_valid;
      stage_missing <= in_missing;
      stage_block <= in_block;
      stage_last <= in_block_last;
      stage_comp_valid <= in_comp_valid;
      stage_frame <= 13'(frame_term[0]) + 13'(frame_term[1]);
      stage_field <= 11'(field_term[0]) + 11'(field_term[1]);
      stage_threshold <= threshold;
    end
  end

  // block sums, field-wise sum kept at half scale
  logic [15:0] frame_sum;
  logic [13:0] field_sum;
  logic        block_comp_valid;
  logic [15:0] frame_total;
  logic [13:0] field_total;
  logic        block_valid;
  logic        flag;
  logic        flag_write;

  assign frame_total = frame_sum + 16'(stage_frame);
  assign field_total = field_sum + 14'(stage_field);
  assign block_valid = block_comp_valid && stage_comp_valid;
  assign flag = block_valid && (17'(frame_total) > 17'({field_total, 1'b0}) + 17'(stage_threshold));
  assign flag_write = stage_valid && stage_last && stage_missing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sum <= '0;
      field_sum <= '0;
      block_comp_valid <= 1'b1;
    end else if (adv && stage_valid) begin
      if (stage_last) begin
        frame_sum <= '0;
        field_sum <= '0;
        block_comp_valid <= 1'b1;
      end else begin
        frame_sum <= frame_total;
        field_sum <= field_total;
        block_comp_valid <= block_valid;
      end
    end
  end

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_block_done <= 1'b0;
    end else if (adv) begin
      out_valid <= stage_valid;
      out_block_done <= stage_valid && stage_last;
    end
  end

  // a single-cycle event for the counter, so it does not follow adv
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_flag_pulse <= 1'b0;
    end else begin
      out_flag_pulse <= adv && flag_write && flag;
    end
  end

  // flags per block
  logic [MAX_BLOCKS-1:0] flags;

  // a field start wins over a write in the same clock, because that write
  // belongs to the field that has just ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (field_start) begin
      flags <= '0;
    end else if (adv && flag_write) begin
      for (int block = 0; block < MAX_BLOCKS; block++) begin
        if (stage_block == 7'(block)) begin
          flags[block] <= flag;
        end
      end
    end
  end

  assign read_flag = flags[read_block];

endmodule
