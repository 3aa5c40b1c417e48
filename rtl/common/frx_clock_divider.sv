module frx_clock_divider (
  input  logic clk,
  input  logic test_enable,
  output logic divided_clk
);

  logic phase;

  // The phase has no reset, so divided_clk keeps running through every reset and the registers on it
  // see their synchronous reset on an edge. Four-state simulation must deposit its starting value.
  always_ff @(posedge clk) begin
    phase <= !phase;
  end

  // one core pulse in every two; the test enable passes clk unchanged in shift
  frx_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (test_enable),
    .gated_clk   (divided_clk)
  );

endmodule
