module cup_vinterp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adv,
  input  logic        in_valid,
  input  logic [2:0]  in_phase,
  input  logic [19:0] in_tap0,
  input  logic [19:0] in_tap1,
  input  logic [19:0] in_tap2,
  input  logic [19:0] in_tap3,
  output logic        out_valid,
  output logic [23:0] out_intra,
  output logic [23:0] out_guide,
  output logic [19:0] out_tap1,
  output logic [19:0] out_tap2
);

  // coefficient magnitudes, taps 0 and 3 subtract
  logic [2:0] coef0;
  logic [6:0] coef1;
  logic [6:0] coef2;
  logic [2:0] coef3;
  logic       guide_lower;

  // phases 6 and 7 never occur and are taken as phase 0
  always_comb begin
    case (in_phase)
      3'd1: begin
        coef0 = 3'd3;
        coef1 = 7'd62;
        coef2 = 7'd6;
        coef3 = 3'd1;
      end
      3'd2: begin
        coef0 = 3'd5;
        coef1 = 7'd47;
        coef2 = 7'd25;
        coef3 = 3'd3;
      end
      3'd3: begin
        coef0 = 3'd4;
        coef1 = 7'd36;
        coef2 = 7'd36;
        coef3 = 3'd4;
      end
      3'd4: begin
        coef0 = 3'd3;
        coef1 = 7'd25;
        coef2 = 7'd47;
        coef3 = 3'd5;
      end
      3'd5: begin
        coef0 = 3'd1;
        coef1 = 7'd6;
        coef2 = 7'd62;
        coef3 = 3'd3;
      end
      default: begin
        coef0 = 3'd0;
        coef1 = 7'd64;
        coef2 = 7'd0;
        coef3 = 3'd0;
      end
    endcase
  end

  assign guide_lower = (in_phase == 3'd4) || (in_phase == 3'd5);

  // products, split by sign
  logic [1:0][16:0] positive;
  logic [1:0][12:0] negative;

  for (genvar component = 0; component < 2; component++) begin : gen_products
    logic [9:0] tap0;
    logic [9:0] tap1;
    logic [9:0] tap2;
    logic [9:0] tap3;

    assign tap0 = in_tap0[component*10 +: 10];
    assign tap1 = in_tap1[component*10 +: 10];
    assign tap2 = in_tap2[component*10 +: 10];
    assign tap3 = in_tap3[component*10 +: 10];

    assign positive[component] = 17'(coef1) * 17'(tap1) + 17'(coef2) * 17'(tap2);
    assign negative[component] = 13'(coef0) * 13'(tap0) + 13'(coef3) * 13'(tap3);
  end

  // stage 1
  logic             stage_valid;
  logic             stage_lower;
  logic [1:0][16:0] stage_positive;
  logic [1:0][12:0] stage_negative;
  logic [19:0]      stage_tap1;
  logic [19:0]      stage_tap2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_lower <= 1'b0;
      stage_positive <= '0;
      stage_negative <= '0;
      stage_tap1 <= '0;
      stage_tap2 <= '0;
    end else if (adv) begin
      stage_valid <= in_valid;
      stage_lower <= guide_lower;
      stage_positive <= positive;
      stage_negative <= negative;
      stage_tap1 <= in_tap1;
      stage_tap2 <= in_tap2;
    end
  end

  // round, shift and clamp
  logic [23:0] intra;
  logic [19:0] guide_tap;

  for (genvar component = 0; component < 2; component++) begin : gen_result
    logic [13:0] scaled;

    assign scaled = 14'((18'(stage_positive[component]) - 18'(stage_negative[component]) + 18'd8) >> 4);

    always_comb begin
      if (scaled[13]) begin
        intra[component*12 +: 12] = 12'd0;
      end else if (scaled[12]) begin
        intra[component*12 +: 12] = 12'd4095;
      end else begin
        intra[component*12 +: 12] = scaled[11:0];
      end
    end
  end

  assign guide_tap = stage_lower ? stage_tap2 : stage_tap1;

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_intra <= '0;
      out_guide <= '0;
      out_tap1 <= '0;
      out_tap2 <= '0;
    end else if (adv) begin
      out_valid <= stage_valid;
      out_intra <= intra;
      out_guide <= {guide_tap[19:10], 2'b00, guide_tap[9:0], 2'b00};
      out_tap1 <= stage_tap1;
      out_tap2 <= stage_tap2;
    end
  end

endmodule
