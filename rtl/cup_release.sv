module cup_release
  import cup_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic adv,

  input  logic in_valid,
  input  logic [2:0] in_pair,
  input  logic in_row_last,
  input  logic in_field_first,
  input  logic in_field_last,
  input  logic in_comp_valid,
  input  logic [23:0] in_intra,
  input  logic [23:0] in_comp,
  input  logic [12:0] in_intra_residual,
  input  logic [12:0] in_comp_residual,
  input  logic [7:0] in_motion_target,
  input  logic [9:0] in_max,
  input  logic [9:0] in_min,

  output logic mix_valid,
  output logic mix_row_start,
  output logic mix_comp_valid,
  output logic [23:0] mix_intra,
  output logic [23:0] mix_comp,
  output logic [12:0] mix_intra_residual,
  output logic [12:0] mix_comp_residual,
  output logic [7:0] mix_motion_target,
  output logic [9:0] mix_max_this,
  output logic [9:0] mix_min_this,
  output logic [9:0] mix_max_next,
  output logic [9:0] mix_min_next,
  output logic [6:0] read_block,
  output logic mix_row_last,
  output logic mix_field_first,
  output logic mix_field_last
);

  typedef struct packed {
    logic row_last;
    logic field_first;
    logic field_last;
    logic comp_valid;
    logic [23:0] intra;
    logic [23:0] comp;
    logic [12:0] intra_residual;
    logic [12:0] comp_residual;
    logic [7:0] motion_target;
    logic [9:0] max;
    logic [9:0] min;
  } entry_t;

  localparam int COUNT_BITS = $clog2(RELEASE_DEPTH + 1);

  entry_t entry [RELEASE_DEPTH];
  entry_t incoming;
  logic [COUNT_BITS-1:0] count;
  logic [3:0] waiting;
  logic [4:0] credit;
  logic [9:0] back_pair;
  logic write;
  logic release_pair;
  logic [4:0] credit_gain;

  assign incoming.row_last = in_row_last;
  assign incoming.field_first = in_field_first;
  assign incoming.field_last = in_field_last;
  assign incoming.comp_valid = in_comp_valid;
  assign incoming.intra = in_intra;
  assign incoming.comp = in_comp;
  assign incoming.intra_residual = in_intra_residual;
  assign incoming.comp_residual = in_comp_residual;
  assign incoming.motion_target = in_motion_target;
  assign incoming.max = in_max;
  assign incoming.min = in_min;

  assign write = adv && in_valid;
  assign mix_valid = credit != 5'd0;
  assign release_pair = adv && mix_valid;

  // pair x of block k may leave once pair min(max(x+1, 8k+7), W-1) has finished. waiting counts
  // the finished pairs of the row that may not leave yet, credit the queued pairs that may.
  always_comb begin
    credit_gain = 5'd0;
    if (write && (in_row_last || in_pair == 3'd7 || (in_pair == 3'd0 && waiting != 4'd0))) begin
      credit_gain = {1'b0, waiting} + {4'd0, in_row_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      credit <= '0;
    end else begin
      credit <= credit + credit_gain - {4'd0, release_pair};
      if (write) begin
        if (in_row_last) begin
          waiting <= '0;
        end else if (in_pair == 3'd7 || (in_pair == 3'd0 && waiting != 4'd0)) begin
          waiting <= 4'd1;
        end else begin
          waiting <= waiting + 4'd1;
        end
      end
    end
  end

  // in-order queue, head in entry 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      for (int i = 0; i < RELEASE_DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(release_pair);
      for (int i = 0; i < RELEASE_DEPTH; i++) begin
        if (release_pair) begin
          if (write && COUNT_BITS'(i + 1) == count) begin
            entry[i] <= incoming;
          end else if (i + 1 < RELEASE_DEPTH) begin
            entry[i] <= entry[(i + 1) % RELEASE_DEPTH];
          end
        end else if (write && COUNT_BITS'(i) == count) begin
          entry[i] <= incoming;
        end
      end
    end
  end

  // pair position on the back side, for the flag read and row start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_pair <= '0;
      mix_row_start <= 1'b1;
    end else if (release_pair) begin
      back_pair <= entry[0].row_last ? 10'd0 : back_pair + 10'd1;
      mix_row_start <= entry[0].row_last;
    end
  end

  assign read_block = back_pair[9:3];
  assign mix_row_last = entry[0].row_last;
  assign mix_field_first = entry[0].field_first;
  assign mix_field_last = entry[0].field_last;
  assign mix_comp_valid = entry[0].comp_valid;
  assign mix_intra = entry[0].intra;
  assign mix_comp = entry[0].comp;
  assign mix_intra_residual = entry[0].intra_residual;
  assign mix_comp_residual = entry[0].comp_residual;
  assign mix_motion_target = entry[0].motion_target;
  assign mix_max_this = entry[0].max;
  assign mix_min_this = entry[0].min;
  assign mix_max_next = entry[0].row_last ? entry[0].max : entry[1].max;
  assign mix_min_next = entry[0].row_last ? entry[0].min : entry[1].min;

endmodule
