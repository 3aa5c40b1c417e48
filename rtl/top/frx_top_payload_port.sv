module frx_top_payload_port
  import frx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  pay_tvalid,
  output logic                  pay_tready,
  input  logic [511:0]          pay_tdata,
  input  logic [63:0]           pay_tkeep,
  input  logic                  pay_tlast,
  input  logic [PAY_USER_W-1:0] pay_tuser,

  output logic                  in_valid,
  output logic                  in_last,
  output logic [511:0]          in_data,
  output logic [63:0]           in_keep,
  output logic [PAY_USER_W-1:0] in_user
);

  // the gather takes every beat, so ready only waits for the end of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_tready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      pay_tready <= 1'b1;
      in_valid <= pay_tvalid && pay_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= pay_tlast;
    in_data <= pay_tdata;
    in_keep <= pay_tkeep;
    in_user <= pay_tuser;
  end

endmodule
