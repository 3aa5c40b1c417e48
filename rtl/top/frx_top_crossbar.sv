module frx_top_crossbar
  import frx_pkg::*;
  import frx_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [LANES-1:0][PORTS-1:0]   head_request,
  input  lane_request_t [LANES-1:0]     head,
  input  logic [LANES-1:0]              head_held,
  output logic [LANES-1:0]              granted,

  input  logic [PORTS-1:0]              handle_room,
  input  logic [PORTS-1:0]              req_credit,

  output logic [PORTS-1:0]              req_valid,
  output req_t [PORTS-1:0]              req_data,

  output logic [PORTS-1:0]              handle_push,
  output logic [PORTS-1:0]              handle_push_merged,
  output logic [PORTS-1:0][21:0]        handle_first,
  output logic [PORTS-1:0][21:0]        handle_second
);

  logic [PORTS-1:0][LANES-1:0] grant;
  logic [PORTS-1:0]            credit_return;
  logic [PORTS-1:0][3:0]       credits;
  logic [PORTS-1:0]            credit_ready;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [LANES-1:0] request;
    logic             any_grant;
    req_t             selected;
    logic [21:0]      selected_first;
    logic [21:0]      selected_second;

    // a held lane waits for the grant of its merged fragment
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        request[l] = head_request[l][p] && !head_held[l];
      end
    end

    frx_top_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .allow   (credit_ready[p] && handle_room[p]),
      .grant   (grant[p])
    );

    assign any_grant = |grant[p];

    // one-hot select
    always_comb begin
      selected = '0;
      selected_first = '0;
      selected_second = '0;
      for (int l = 0; l < LANES; l++) begin
        selected = selected | (head[l].request & {REQ_W{grant[p][l]}});
        selected_first = selected_first | (head[l].first_handle & {22{grant[p][l]}});
        selected_second = selected_second | (head[l].second_handle & {22{grant[p][l]}});
      end
    end

    // output register, the only driver of the request wires
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[p] <= 1'b0;
        handle_push[p] <= 1'b0;
      end else begin
        req_valid[p] <= any_grant;
        handle_push[p] <= any_grant;
      end
    end

    always_ff @(posedge clk) begin
      req_data[p] <= selected;
      handle_push_merged[p] <= selected.merged;
      handle_first[p] <= selected_first;
      handle_second[p] <= selected_second;
    end

    // credits for the partition input queue, nonzero kept as a flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return[p] <= 1'b0;
        credits[p] <= 4'(REQ_CREDITS);
        credit_ready[p] <= 1'b1;
      end else begin
        credit_return[p] <= req_credit[p];
        credits[p] <= credits[p] - 4'(any_grant) + 4'(credit_return[p]);
        credit_ready[p] <= credits[p] + 4'(credit_return[p]) != 4'(any_grant);
      end
    end
  end

  always_comb begin
    granted = '0;
    for (int p = 0; p < PORTS; p++) begin
      granted = granted | grant[p];
    end
  end

endmodule
