module frx_top_request_queue
  import frx_pkg::*;
  import frx_top_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          push,
  input  lane_request_t push_request,
  input  logic [PORTS-1:0] push_port,
  output logic          full,
  output logic          empty,

  output logic [PORTS-1:0] head_request,
  output lane_request_t head,
  input  logic          pop
);

  logic [1:0]    count;
  logic [1:0]    count_next;
  lane_request_t tail;
  logic [PORTS-1:0] tail_port;
  logic          head_load;
  logic          head_clock;
  logic          tail_clock;

  assign full = count == 2'd2;
  assign empty = count == 2'd0;

  // push never meets a full queue, pop comes late from the crossbar
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  assign head_load = pop || (empty && push);

  // port requests of the head, kept apart for the arbiters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_request <= '0;
    end else if (head_load) begin
      head_request <= (count_next == 2'd0) ? '0 : (full ? tail_port : push_port);
    end
  end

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
    tail_port <= push_port;
  end

endmodule
