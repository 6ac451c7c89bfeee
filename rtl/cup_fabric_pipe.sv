module cup_fabric_pipe (
  input  logic         clk_fab,
  input  logic         rst_n,
  input  logic [255:0] fsw_in,
  output logic [255:0] fsw_out
);

  logic [255:0] first_stage;
  logic [255:0] second_stage;

  always_ff @(posedge clk_fab or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= '0;
      second_stage <= '0;
    end else begin
      first_stage <= fsw_in;
      second_stage <= first_stage;
    end
  end

  assign fsw_out = second_stage;

endmodule
