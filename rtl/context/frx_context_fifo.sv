module frx_context_fifo
  import frx_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [REQ_W-1:0] in_data,
  output logic             head_valid,
  output req_t             head,
  input  logic             head_take,
  output logic             credit
);

  // input register
  logic             arrived_valid;
  logic [REQ_W-1:0] arrived_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
    end else begin
      arrived_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_data <= in_data;
  end

  // storage with bypass when empty
  logic             stored_valid;
  logic [REQ_W-1:0] stored_head;
  logic             bypass;
  logic             store;
  logic             pop;

  assign head_valid = stored_valid || arrived_valid;
  assign head = stored_valid ? req_t'(stored_head) : req_t'(arrived_data);
  assign bypass = !stored_valid && head_take;
  assign store = arrived_valid && !bypass;
  assign pop = stored_valid && head_take;

  frx_context_queue #(
    .WIDTH  (REQ_W),
    .DEPTH  (DEPTH),
    .WRITES (1)
  ) u_storage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (store),
    .write_data  (arrived_data),
    .read_enable (pop),
    .read_valid  (stored_valid),
    .read_data   (stored_head),
    .count       ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= head_take && head_valid;
    end
  end

endmodule
