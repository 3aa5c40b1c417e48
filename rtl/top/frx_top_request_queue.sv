module frx_top_request_queue
  import frx_pkg::*;
  import frx_top_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          push,
  input  lane_request_t push_request,
  output logic          full,
  output logic          empty,

  output logic          head_valid,
  output lane_request_t head,
  input  logic          pop
);

  logic [1:0]    count;
  lane_request_t tail;
  logic          head_load;
  logic          head_clock;
  logic          tail_clock;

  assign full = count == 2'd2;
  assign empty = count == 2'd0;
  assign head_valid = !empty;

  // push never meets a full queue, pop comes late from the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  assign head_load = pop || (empty && push);

  frx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= full ? tail : push_request;
  end

  // the tail is written on every push and only counts as held behind a waiting head
  frx_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail <= push_request;
  end

endmodule
