module ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        rd_ce_in,
  input  logic [6:0]  rd_addr_in,
  output logic [63:0] rd_out,
  input  logic        we_in,
  input  logic [6:0]  wr_addr_in,
  input  logic [63:0] wd_in
);

  logic [63:0] mem [0:127];

  // a read and a write of one row in one cycle return the old word
  always_ff @(posedge clk) begin
    if (rd_ce_in) begin
      rd_out <= mem[rd_addr_in];
    end
    if (we_in) begin
      mem[wr_addr_in] <= wd_in;
    end
  end

endmodule
