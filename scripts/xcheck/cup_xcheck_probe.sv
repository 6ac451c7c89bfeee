`timescale 1ns / 1fs

module cup_xcheck_probe #(
  parameter NAME = "signal",
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic enable,
  input logic [WIDTH-1:0] value
);

  int checked = 0;
  int unknown = 0;
  realtime first_unknown = 0.0;

  // sampled mid-cycle, where every registered output has settled
  always @(negedge clk) begin
    if (enable === 1'b1) begin
      checked = checked + 1;
      if ((^value) === 1'bx) begin
        if (unknown == 0) begin
          first_unknown = $realtime;
        end
        unknown = unknown + 1;
      end
    end
  end

  function automatic void report();
    if (checked == 0) begin
      $display("FAIL %0s: never sampled", NAME);
      return;
    end
    if (unknown != 0) begin
      $display("FAIL %0s: unknown in %0d of %0d cycles, first at %0.3f ns", NAME, unknown, checked, first_unknown);
      return;
    end
    $display("pass %0s: known in all %0d cycles", NAME, checked);
  endfunction

endmodule
