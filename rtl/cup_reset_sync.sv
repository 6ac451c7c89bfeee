module cup_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic srst_out_n
);

  logic meta;
  logic released;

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
  // copies. It asserts one or two edges after rst_in_n and releases on the
  // same edge as released or one edge either side of it. Scan controls it
  // through the chains, so it needs no bypass.
  cup_sync sync_srst (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_in_n),
    .q(srst_out_n)
  );

  // scan drives the resets from the port so the chains can control them
  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
