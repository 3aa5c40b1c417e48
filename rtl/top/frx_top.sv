module frx_top
  import frx_pkg::*;
  import frx_top_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     s_axil_aresetn,
  output logic                     axil_clk_out,

  input  logic                     test_mode,
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]   scan_out,

  input  logic [LANES-1:0]         desc_valid,
  output logic [LANES-1:0]         desc_ready,
  input  logic [LANES*DESC_W-1:0]  desc_data,

  input  logic                     pay_tvalid,
  output logic                     pay_tready,
  input  logic [511:0]             pay_tdata,
  input  logic [63:0]              pay_tkeep,
  input  logic                     pay_tlast,
  input  logic [PAY_USER_W-1:0]    pay_tuser,

  output logic [PORTS-1:0]         pull_valid,
  input  logic [PORTS-1:0]         pull_ready,
  output logic [PORTS*PULL_W-1:0]  pull_data,

  output logic                     egr_tvalid,
  input  logic                     egr_tready,
  output logic [511:0]             egr_tdata,
  output logic [63:0]              egr_tkeep,
  output logic                     egr_tlast,
  output logic [EGR_USER_W-1:0]    egr_tuser,

  output logic [PARTITIONS-1:0]    cpl_valid,
  input  logic [PARTITIONS-1:0]    cpl_ready,
  output logic [PARTITIONS*CPL_W-1:0] cpl_data,

  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [7:0]               s_axil_awaddr,
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  input  logic [31:0]              s_axil_wdata,
  input  logic [3:0]               s_axil_wstrb,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  output logic [1:0]               s_axil_bresp,
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  input  logic [7:0]               s_axil_araddr,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,
  output logic [31:0]              s_axil_rdata,
  output logic [1:0]               s_axil_rresp
);

  localparam int EGR_BEAT_W = 1 + 512 + 64 + EGR_USER_W;

  logic                          axil_clk;
  logic                          core_rst_n;
  logic [PARTITIONS-1:0]         context_rst_n;
  logic                          gather_rst_n;
  logic                          axil_rst_n;

  logic                          enable;
  logic [15:0]                   cfg_timeout;
  logic [PARTITIONS-1:0]         time_tick;
  logic                          control_enable;
  logic [15:0]                   control_timeout;
  logic [15:0]                   control_prescale;
  logic [31:0]                   accepted_count;
  logic [31:0]                   merged_count;
  logic [31:0]                   exceptions_count;
  logic [31:0]                   completions_count;
  logic [31:0]                   pulls_count;
  logic [31:0]                   occupancy;

  logic [LANES-1:0][47:0]        stage1_key;
  logic [LANES-1:0]              stage1_advance;
  logic [LANES-1:0]              stage2_valid;
  desc_t [LANES-1:0]             stage2_desc;
  logic [LANES-1:0][9:0]         stage2_hash;
  logic [LANES-1:0]              stage2_advance;
  logic [LANES-1:0]              queue_full;
  logic [LANES-1:0]              queue_empty;
  logic [LANES-1:0]              push;
  lane_request_t [LANES-1:0]     push_request;
  logic [LANES-1:0][PORTS-1:0]   push_port;
  logic [LANES-1:0]              push_merged;
  logic [LANES-1:0]              pending;
  logic [LANES-1:0][PORTS-1:0]   head_request;
  lane_request_t [LANES-1:0]     head;
  logic [LANES-1:0]              granted;
  logic [LANES-1:0]              granted_merged;
  logic [LANES-1:0][2:0]         granted_partner;
  logic [LANES-1:0]              accepted_lanes;
  logic [LANES-1:0]              merged_lanes;

  logic [PORTS-1:0]              req_valid;
  req_t [PORTS-1:0]              req_data;
  logic [PORTS-1:0]              req_credit;
  logic [PORTS-1:0]              handle_push;
  logic [PORTS-1:0]              handle_push_merged;
  logic [PORTS-1:0][21:0]        handle_first;
  logic [PORTS-1:0][21:0]        handle_second;
  logic [PORTS-1:0]              handle_room;
  logic [PORTS-1:0]              pull_ret_valid;
  pull_ret_t [PORTS-1:0]         pull_ret_data;
  logic [PORTS-1:0]              pulls_sent;

  logic                          in_valid;
  logic                          in_last;
  logic [511:0]                  in_data;
  logic [63:0]                   in_keep;
  logic [PAY_USER_W-1:0]         in_user;
  logic                          out_valid;
  logic                          out_last;
  logic [511:0]                  out_data;
  logic [63:0]                   out_keep;
  logic [EGR_USER_W-1:0]         out_user;
  logic                          out_credit;

  logic [PARTITIONS-1:0]         context_cpl_valid;
  logic [PARTITIONS-1:0][CPL_W-1:0] context_cpl_data;
  logic [PARTITIONS-1:0]         cpl_credit;
  logic [PARTITIONS-1:0]         completions_sent;
  logic [PARTITIONS-1:0]         exceptions_sent;
  logic [PARTITIONS-1:0]         egr_req_valid;
  logic [PARTITIONS*EGR_REQ_W-1:0] egr_req_data;
  logic [PARTITIONS-1:0]         egr_done_valid;
  logic [PARTITIONS-1:0]         egr_done_overlap;
  logic [PARTITIONS*8-1:0]       egr_done_tag;
  logic [PARTITIONS-1:0]         landed_valid;
  logic [PARTITIONS*LANDED_W-1:0] landed_data;
  logic [PARTITIONS*PAGES-1:0]   page_clear;
  logic [PARTITIONS*PAGES-1:0]   page_drained;
  logic [PARTITIONS-1:0][3:0]    pages_used;

  // clocks and resets
  frx_top_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .test_mode      (test_mode),
    .axil_clk       (axil_clk),
    .core_rst_n     (core_rst_n),
    .context_rst_n  (context_rst_n),
    .gather_rst_n   (gather_rst_n),
    .axil_rst_n     (axil_rst_n)
  );

  assign axil_clk_out = axil_clk;

  // scan chains of the top are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // descriptor lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    frx_top_lane u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .enable         (enable),
      .desc_valid     (desc_valid[l]),
      .desc_ready     (desc_ready[l]),
      .desc_data      (desc_t'(desc_data[DESC_W*l +: DESC_W])),
      .stage1_key     (stage1_key[l]),
      .stage1_advance (stage1_advance[l]),
      .stage2_valid   (stage2_valid[l]),
      .stage2_desc    (stage2_desc[l]),
      .stage2_hash    (stage2_hash[l]),
      .stage2_advance (stage2_advance[l])
    );

    frx_top_request_queue u_queue (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .push         (push[l]),
      .push_request (push_request[l]),
      .push_port    (push_port[l]),
      .full         (queue_full[l]),
      .empty        (queue_empty[l]),
      .head_request (head_request[l]),
      .head         (head[l]),
      .pop          (granted[l])
    );

    assign granted_merged[l] = head[l].request.merged;
    assign granted_partner[l] = head[l].partner;
  end

  assign accepted_lanes = desc_valid & desc_ready;
  assign merged_lanes = push & push_merged;

  frx_top_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stage1_advance  (stage1_advance),
    .stage1_key      (stage1_key),
    .stage2_valid    (stage2_valid),
    .stage2_desc     (stage2_desc),
    .stage2_hash     (stage2_hash),
    .stage2_advance  (stage2_advance),
    .queue_full      (queue_full),
    .queue_empty     (queue_empty),
    .push            (push),
    .push_request    (push_request),
    .push_port       (push_port),
    .push_merged     (push_merged),
    .pending         (pending),
    .granted         (granted),
    .granted_merged  (granted_merged),
    .granted_partner (granted_partner)
  );

  frx_top_crossbar u_crossbar (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .head_request       (head_request),
    .head               (head),
    .head_held          (pending),
    .granted            (granted),
    .handle_room        (handle_room),
    .req_credit         (req_credit),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .handle_push        (handle_push),
    .handle_push_merged (handle_push_merged),
    .handle_first       (handle_first),
    .handle_second      (handle_second)
  );

  // pull issue, one per sub-bank port
  for (genvar p = 0; p < PORTS; p++) begin : g_pull
    pull_t pull_lane;

    frx_top_pull_issue #(
      .PARTITION (2'(p / SUBBANKS))
    ) u_pull_issue (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .handle_push        (handle_push[p]),
      .handle_push_merged (handle_push_merged[p]),
      .handle_first       (handle_first[p]),
      .handle_second      (handle_second[p]),
      .handle_room        (handle_room[p]),
      .pull_ret_valid     (pull_ret_valid[p]),
      .pull_ret_data      (pull_ret_data[p]),
      .pull_valid         (pull_valid[p]),
      .pull_ready         (pull_ready[p]),
      .pull_data          (pull_lane),
      .pull_sent          (pulls_sent[p])
    );

    assign pull_data[PULL_W*p +: PULL_W] = pull_lane;
  end

  // context partitions, west to east
  frx_context u_context_0 (
    .clk              (clk),
    .rst_n            (context_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 0 * CONTEXT_SCAN_CHAINS +: CONTEXT_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 0 * CONTEXT_SCAN_CHAINS +: CONTEXT_SCAN_CHAINS]),
    .req_valid        (req_valid[0 +: SUBBANKS]),
    .req_data         (req_data[0 +: SUBBANKS]),
    .req_credit       (req_credit[0 +: SUBBANKS]),
    .pull_ret_valid   (pull_ret_valid[0 +: SUBBANKS]),
    .pull_ret_data    (pull_ret_data[0 +: SUBBANKS]),
    .cfg_timeout      (cfg_timeout),
    .time_tick        (time_tick[0]),
    .cpl_valid        (context_cpl_valid[0]),
    .cpl_data         (context_cpl_data[0]),
    .cpl_credit       (cpl_credit[0]),
    .egr_req_valid    (egr_req_valid[0]),
    .egr_req_data     (egr_req_data[0*EGR_REQ_W +: EGR_REQ_W]),
    .egr_done_valid   (egr_done_valid[0]),
    .egr_done_tag     (egr_done_tag[0*8 +: 8]),
    .egr_done_overlap (egr_done_overlap[0]),
    .landed_valid     (landed_valid[0]),
    .landed_data      (landed_data[0*LANDED_W +: LANDED_W]),
    .page_clear       (page_clear[0*PAGES +: PAGES]),
    .page_drained     (page_drained[0*PAGES +: PAGES]),
    .pages_used       (pages_used[0])
  );

  frx_context u_context_1 (
    .clk              (clk),
    .rst_n            (context_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 1 * CONTEXT_SCAN_CHAINS +: CONTEXT_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 1 * CONTEXT_SCAN_CHAINS +: CONTEXT_SCAN_CHAINS]),
    .req_valid        (req_valid[2 +: SUBBANKS]),
    .req_data         (req_data[2 +: SUBBANKS]),
    .req_credit       (req_credit[2 +: SUBBANKS]),
    .pull_ret_valid   (pull_ret_valid[2 +: SUBBANKS]),
    .pull_ret_data    (pull_ret_data[2 +: SUBBANKS]),
    .cfg_timeout      (cfg_timeout),
    .time_tick        (time_tick[1]),
    .cpl_valid        (context_cpl_valid[1]),
    .cpl_data         (context_cpl_data[1]),
    .cpl_credit       (cpl_credit[1]),
    .egr_req_valid    (egr_req_valid[1]),
    .egr_req_data     (egr_req_data[1*EGR_REQ_W +: EGR_REQ_W]),
    .egr_done_valid   (egr_done_valid[1]),
    .egr_done_tag     (egr_done_tag[1*8 +: 8]),
    .egr_done_overlap (egr_done_overlap[1]),
    .landed_valid     (landed_valid[1]),
    .landed_data      (landed_data[1*LANDED_W +: LANDED_W]),
    .page_clear       (page_clear[1*PAGES +: PAGES]),
    .page_drained     (page_drained[1*PAGES +: PAGES]),
    .pages_used       (pages_used[1])
  );

  frx_context u_context_2 (
    .clk              (clk),
    .rst_n            (context_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 2 * CONTEXT_SCAN_CHAINS +: CONTEXT_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 2 * CONTEXT_SCAN_CHAINS +: CONTEXT_SCAN_CHAINS]),
    .req_valid        (req_valid[4 +: SUBBANKS]),
    .req_data         (req_data[4 +: SUBBANKS]),
    .req_credit       (req_credit[4 +: SUBBANKS]),
    .pull_ret_valid   (pull_ret_valid[4 +: SUBBANKS]),
    .pull_ret_data    (pull_ret_data[4 +: SUBBANKS]),
    .cfg_timeout      (cfg_timeout),
    .time_tick        (time_tick[2]),
    .cpl_valid        (context_cpl_valid[2]),
    .cpl_data         (context_cpl_data[2]),
    .cpl_credit       (cpl_credit[2]),
    .egr_req_valid    (egr_req_valid[2]),
    .egr_req_data     (egr_req_data[2*EGR_REQ_W +: EGR_REQ_W]),
    .egr_done_valid   (egr_done_valid[2]),
    .egr_done_tag     (egr_done_tag[2*8 +: 8]),
    .egr_done_overlap (egr_done_overlap[2]),
    .landed_valid     (landed_valid[2]),
    .landed_data      (landed_data[2*LANDED_W +: LANDED_W]),
    .page_clear       (page_clear[2*PAGES +: PAGES]),
    .page_drained     (page_drained[2*PAGES +: PAGES]),
    .pages_used       (pages_used[2])
  );

  frx_context u_context_3 (
    .clk              (clk),
    .rst_n            (context_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 3 * CONTEXT_SCAN_CHAINS +: CONTEXT_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 3 * CONTEXT_SCAN_CHAINS +: CONTEXT_SCAN_CHAINS]),
    .req_valid        (req_valid[6 +: SUBBANKS]),
    .req_data         (req_data[6 +: SUBBANKS]),
    .req_credit       (req_credit[6 +: SUBBANKS]),
    .pull_ret_valid   (pull_ret_valid[6 +: SUBBANKS]),
    .pull_ret_data    (pull_ret_data[6 +: SUBBANKS]),
    .cfg_timeout      (cfg_timeout),
    .time_tick        (time_tick[3]),
    .cpl_valid        (context_cpl_valid[3]),
    .cpl_data         (context_cpl_data[3]),
    .cpl_credit       (cpl_credit[3]),
    .egr_req_valid    (egr_req_valid[3]),
    .egr_req_data     (egr_req_data[3*EGR_REQ_W +: EGR_REQ_W]),
    .egr_done_valid   (egr_done_valid[3]),
    .egr_done_tag     (egr_done_tag[3*8 +: 8]),
    .egr_done_overlap (egr_done_overlap[3]),
    .landed_valid     (landed_valid[3]),
    .landed_data      (landed_data[3*LANDED_W +: LANDED_W]),
    .page_clear       (page_clear[3*PAGES +: PAGES]),
    .page_drained     (page_drained[3*PAGES +: PAGES]),
    .pages_used       (pages_used[3])
  );

  // payload into the gather
  frx_top_payload_port u_payload_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pay_tvalid (pay_tvalid),
    .pay_tready (pay_tready),
    .pay_tdata  (pay_tdata),
    .pay_tkeep  (pay_tkeep),
    .pay_tlast  (pay_tlast),
    .pay_tuser  (pay_tuser),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_user    (in_user)
  );

  frx_gather u_gather (
    .clk              (clk),
    .rst_n            (gather_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + PARTITIONS * CONTEXT_SCAN_CHAINS +: GATHER_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + PARTITIONS * CONTEXT_SCAN_CHAINS +: GATHER_SCAN_CHAINS]),
    .in_valid         (in_valid),
    .in_last          (in_last),
    .in_data          (in_data),
    .in_keep          (in_keep),
    .in_user          (in_user),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_data         (out_data),
    .out_keep         (out_keep),
    .out_user         (out_user),
    .out_credit       (out_credit),
    .egr_req_valid    (egr_req_valid),
    .egr_req_data     (egr_req_data),
    .egr_done_valid   (egr_done_valid),
    .egr_done_overlap (egr_done_overlap),
    .egr_done_tag     (egr_done_tag),
    .landed_valid     (landed_valid),
    .landed_data      (landed_data),
    .page_clear       (page_clear),
    .page_drained     (page_drained)
  );

  // east band: egress
  frx_top_credit_port #(
    .WIDTH   (EGR_BEAT_W),
    .CREDITS (EGR_CREDITS)
  ) u_egress_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (out_valid),
    .in_data   ({out_last, out_user, out_keep, out_data}),
    .credit    (out_credit),
    .out_valid (egr_tvalid),
    .out_ready (egr_tready),
    .out_data  ({egr_tlast, egr_tuser, egr_tkeep, egr_tdata})
  );

  // east band: completions
  for (genvar q = 0; q < PARTITIONS; q++) begin : g_completion
    logic [CPL_W-1:0] lane_data;

    frx_top_credit_port #(
      .WIDTH   (CPL_W),
      .CREDITS (CPL_CREDITS)
    ) u_completion_port (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (context_cpl_valid[q]),
      .in_data   (context_cpl_data[q]),
      .credit    (cpl_credit[q]),
      .out_valid (cpl_valid[q]),
      .out_ready (cpl_ready[q]),
      .out_data  (lane_data)
    );

    assign cpl_data[CPL_W*q +: CPL_W] = lane_data;
    assign completions_sent[q] = cpl_credit[q];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        exceptions_sent[q] <= 1'b0;
      end else begin
        exceptions_sent[q] <= cpl_valid[q] && cpl_ready[q] && status_t'(lane_data[3:0]) != STATUS_OK;
      end
    end
  end

  // configuration and status
  frx_top_counters u_counters (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .accepted_lanes   (accepted_lanes),
    .merged_lanes     (merged_lanes),
    .pulls_sent       (pulls_sent),
    .completions_sent (completions_sent),
    .exceptions_sent  (exceptions_sent),
    .pages_used       (pages_used),
    .settings_rst_n   (axil_rst_n),
    .control_enable   (control_enable),
    .control_timeout  (control_timeout),
    .control_prescale (control_prescale),
    .enable           (enable),
    .cfg_timeout      (cfg_timeout),
    .time_tick        (time_tick),
    .accepted         (accepted_count),
    .merged           (merged_count),
    .exceptions       (exceptions_count),
    .completions      (completions_count),
    .pulls            (pulls_count),
    .occupancy        (occupancy)
  );

  frx_top_axil u_axil (
    .axil_clk       (axil_clk),
    .rst_n          (axil_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .accepted       (accepted_count),
    .merged         (merged_count),
    .exceptions     (exceptions_count),
    .completions    (completions_count),
    .pulls          (pulls_count),
    .occupancy      (occupancy),
    .control_enable (control_enable),
    .timeout        (control_timeout),
    .prescale       (control_prescale)
  );

endmodule
