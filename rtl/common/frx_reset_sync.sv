module frx_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic meta_n;
  logic stable_n;

  // asserts at once, releases on the second edge
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      meta_n <= 1'b0;
      stable_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      stable_n <= meta_n;
    end
  end

  assign sync_reset_n = stable_n;

endmodule
