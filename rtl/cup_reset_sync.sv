module cup_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic srst_out_n
);

  logic meta;
  logic released;
  logic srst_meta;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // The same reset with both edges on clk edges, for state that a crossing
  // copies: two flops without reset take its assertion from meta, so it
  // asserts one or two edges after rst_in_n and releases one edge after
  // released. Scan controls it through the chains, so it needs no bypass.
  always_ff @(posedge clk) begin
    srst_meta <= meta;
    srst_out_n <= srst_meta;
  end

  // scan drives the resets from the port so the chains can control them
  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
