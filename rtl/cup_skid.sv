module cup_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic in_mark,
  output logic in_ready,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready,
  output logic mark_taken
);

  logic push;
  logic pop;
  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic head_mark;
  logic spare_mark;
  logic head_valid_next;
  logic spare_valid_next;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  always_comb begin
    head_valid_next = out_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      head_valid_next = spare_valid || push;
      spare_valid_next = spare_valid && push;
    end else if (push) begin
      head_valid_next = 1'b1;
      spare_valid_next = out_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
      mark_taken <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      // in_ready is the pipeline advance, so it follows out_ready even while the
      // buffer is empty; the spare entry takes the one push made in the clock
      // after out_ready falls, and no second push comes before the next pop
      in_ready <= out_ready;
      mark_taken <= pop && head_mark;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      spare_data <= '0;
      head_mark <= 1'b0;
      spare_mark <= 1'b0;
    end else begin
      if (pop) begin
        if (spare_valid) begin
          out_data <= spare_data;
          head_mark <= spare_mark;
        end else if (push) begin
          out_data <= in_data;
          head_mark <= in_mark;
        end
      end else if (push && !out_valid) begin
        out_data <= in_data;
        head_mark <= in_mark;
      end
      if (push && out_valid && (spare_valid || !pop)) begin
        spare_data <= in_data;
        spare_mark <= in_mark;
      end
    end
  end

endmodule
