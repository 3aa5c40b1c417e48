module frx_top_arbiter
  import frx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] request,
  input  logic             allow,
  output logic [LANES-1:0] grant
);

  logic [LANES-1:0] above;
  logic [LANES-1:0] masked;
  logic [LANES-1:0] masked_first;
  logic [LANES-1:0] plain_first;

  // lowest request above the last grant, else the lowest request
  assign masked = request & above;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] below;
      below = LANES'((1 << i) - 1);
      masked_first[i] = masked[i] && !(|(masked & below));
      plain_first[i] = request[i] && !(|(request & below));
    end
  end

  assign grant = allow ? ((|masked) ? masked_first : plain_first) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (|grant) begin
      for (int i = 0; i < LANES; i++) begin
        above[i] <= |(grant & LANES'((1 << i) - 1));
      end
    end
  end

endmodule
