module frx_top_merge
  import frx_pkg::*;
  import frx_top_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [LANES-1:0]           stage1_advance,
  input  logic [LANES-1:0][47:0]     stage1_key,

  input  logic [LANES-1:0]           stage2_valid,
  input  desc_t [LANES-1:0]          stage2_desc,
  input  logic [LANES-1:0][9:0]      stage2_hash,
  output logic [LANES-1:0]           stage2_advance,

  input  logic [LANES-1:0]           queue_full,
  input  logic [LANES-1:0]           queue_empty,
  output logic [LANES-1:0]           push,
  output lane_request_t [LANES-1:0]  push_request,
  output logic [LANES-1:0][PORTS-1:0] push_port,
  output logic [LANES-1:0]           push_merged,
  output logic [LANES-1:0]           pending,

  input  logic [LANES-1:0]           granted,
  input  logic [LANES-1:0]           granted_merged,
  input  logic [LANES-1:0][2:0]      granted_partner
);

  logic [LANES*LANES-1:0] equal;
  logic [LANES*LANES-1:0] same;
  logic [LANES*LANES-1:0] second_select;
  logic [LANES*LANES-1:0] join_pair;
  logic [LANES-1:0]       head;
  logic [LANES-1:0]       pair_granted;
  logic [LANES-1:0]       own_ready;
  logic [LANES-1:0]       absorbed;

  // equality holds only for two lanes that entered the compare stage together
  for (genvar i = 0; i < LANES; i++) begin : g_row
    for (genvar j = 0; j < LANES; j++) begin : g_column
      if (i < j) begin : g_pair
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            equal[i*LANES+j] <= 1'b0;
          end else if (stage1_advance[i] && stage1_advance[j]) begin
            equal[i*LANES+j] <= stage1_key[i] == stage1_key[j];
          end else if (stage1_advance[i] || stage1_advance[j]) begin
            equal[i*LANES+j] <= 1'b0;
          end
        end
        assign same[i*LANES+j] = equal[i*LANES+j] && stage2_valid[i] && stage2_valid[j];
      end else begin : g_none
        assign equal[i*LANES+j] = 1'b0;
        assign same[i*LANES+j] = 1'b0;
      end
    end
  end

  // lanes free to move on their own
  assign own_ready = stage2_valid & ~queue_full;
  assign stage2_advance = own_ready;

  // first two lanes of one key pair up, the lower lane leads
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      head[j] = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        if (k < j && same[k*LANES+j]) begin
          head[j] = 1'b0;
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      logic found;
      found = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        second_select[i*LANES+j] = 1'b0;
        if (j > i && head[i] && same[i*LANES+j] && !found) begin
          second_select[i*LANES+j] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  // a pair joins only when the second lane has nothing queued or waiting, which keeps its order
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        join_pair[i*LANES+j] = second_select[i*LANES+j] && own_ready[i] && own_ready[j] && queue_empty[j] && !pending[j];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      push_merged[i] = |join_pair[i*LANES +: LANES];
    end
    for (int j = 0; j < LANES; j++) begin
      absorbed[j] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        absorbed[j] = absorbed[j] | join_pair[i*LANES+j];
      end
    end
  end

  assign push = own_ready & ~absorbed;

  // request of each lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      frag_t       second_fragment;
      logic [21:0] second_handle;
      logic [2:0]  partner;
      logic [2:0]  port_index;
      second_fragment = '0;
      second_handle = '0;
      partner = '0;
      for (int j = 0; j < LANES; j++) begin
        if (second_select[i*LANES+j]) begin
          second_fragment = second_fragment | desc_fragment(stage2_desc[j]);
          second_handle = second_handle | stage2_desc[j].handle;
          partner = partner | 3'(j);
        end
      end
      port_index = {stage2_hash[i][1:0], stage2_hash[i][2]};
      push_request[i].request.entry = stage2_hash[i][9:3];
      push_request[i].request.key = stage2_desc[i].key;
      push_request[i].request.first = desc_fragment(stage2_desc[i]);
      push_request[i].request.merged = push_merged[i];
      push_request[i].request.second = push_merged[i] ? second_fragment : '0;
      push_request[i].first_handle = stage2_desc[i].handle;
      push_request[i].second_handle = second_handle;
      push_port[i] = PORTS'(1) << port_index;
      push_request[i].partner = partner;
    end
  end

  // a lane whose fragment rides in another lane's request waits for that grant
  // Its later descriptors move on into its own queue, which the crossbar
  // holds back, so the grant reaches only this register.
  always_comb begin
    pair_granted = '0;
    for (int i = 0; i < LANES; i++) begin
      if (granted[i] && granted_merged[i]) begin
        pair_granted[granted_partner[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= absorbed | (pending & ~pair_granted);
    end
  end

endmodule
