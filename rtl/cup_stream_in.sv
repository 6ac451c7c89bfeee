module cup_stream_in #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic allow,
  input  logic closing,
  input  logic [1:0] beats_left,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic in_ready,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop
);

  logic push;
  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic head_valid_next;
  logic spare_valid_next;
  logic [1:0] beats_held;
  logic field_taken;

  assign push = in_valid && in_ready;

  // beats in the buffer or arriving now (at most two, since a push needs a free
  // spare); once they cover what the running field still takes, the port closes
  assign beats_held = {1'b0, head_valid} + {1'b0, spare_valid} + {1'b0, push};
  assign field_taken = closing && beats_left <= beats_held;

  // pop is only raised while head_valid is set
  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      head_valid_next = spare_valid || push;
      spare_valid_next = spare_valid && push;
    end else if (push) begin
      head_valid_next = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= allow && !spare_valid_next && !field_taken;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
      spare_data <= '0;
    end else begin
      if (pop) begin
        if (spare_valid) begin
          head_data <= spare_data;
        end else if (push) begin
          head_data <= in_data;
        end
      end else if (push && !head_valid) begin
        head_data <= in_data;
      end
      if (push && head_valid && (spare_valid || !pop)) begin
        spare_data <= in_data;
      end
    end
  end

endmodule
