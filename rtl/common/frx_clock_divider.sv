module frx_clock_divider (
  input  logic clk,
  input  logic clear,
  input  logic test_enable,
  output logic divided_clk
);

  logic phase;

  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // one core pulse in every two; the test enable passes clk unchanged in shift
  frx_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (test_enable),
    .gated_clk   (divided_clk)
  );

endmodule
