module frx_ram_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  ram_1r1w_128x64 u_macro (
    .clk        (clk),
    .rd_ce_in   (read_enable),
    .rd_addr_in (read_address),
    .rd_out     (read_data),
    .we_in      (write_enable),
    .wr_addr_in (write_address),
    .wd_in      (write_data)
  );

endmodule
