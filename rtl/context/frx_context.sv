module frx_context
  import frx_pkg::*;
#(
  parameter int CQ_DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [CONTEXT_SCAN_CHAINS-1:0] scan_in,
  output logic [CONTEXT_SCAN_CHAINS-1:0] scan_out,

  input  logic [SUBBANKS-1:0]          req_valid,
  input  logic [SUBBANKS*REQ_W-1:0]    req_data,
  output logic [SUBBANKS-1:0]          req_credit,

  output logic [SUBBANKS-1:0]          pull_ret_valid,
  output logic [SUBBANKS*PULL_RET_W-1:0] pull_ret_data,

  input  logic [15:0]                  cfg_timeout,
  input  logic                         time_tick,

  output logic                         cpl_valid,
  output logic [CPL_W-1:0]             cpl_data,
  input  logic                         cpl_credit,

  output logic                         egr_req_valid,
  output logic [EGR_REQ_W-1:0]         egr_req_data,
  input  logic                         egr_done_valid,
  input  logic [7:0]                   egr_done_tag,
  input  logic                         egr_done_overlap,

  input  logic                         landed_valid,
  input  logic [LANDED_W-1:0]          landed_data,

  output logic [PAGES-1:0]             page_clear,
  output logic [PAGES-1:0]             page_drained,
  output logic [3:0]                   pages_used
);

  localparam int REQ_CREDITS = 8;
  localparam int CPL_CREDITS = 4;
  localparam int POSTED_MAX = 8;
  localparam int CPL_ENTRY_W = CPL_W - 15;
  localparam int CQ_BANK_DEPTH [SUBBANKS] = '{(CQ_DEPTH + 1) / 2, CQ_DEPTH / 2};
  localparam int CQ_COUNT_W = $clog2((CQ_DEPTH + 1) / 2 + 1);

  localparam logic [1:0] KIND_EGRESS = 2'd2;
  localparam logic [1:0] KIND_OVERLAP = 2'd3;

  assign scan_out = '0;

  // time base and age limits
  logic [15:0] timeout;
  logic        tick;
  logic [15:0] now;
  logic [15:0] now_plus_one;
  logic [15:0] now_next;
  logic [16:0] age_limit_low;
  logic [16:0] age_limit_high;

  // now + 1 is kept in its own register so that the limits take one adder after the tick
  assign now_next = tick ? now_plus_one : now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= 16'd0;
      tick <= 1'b0;
      now <= 16'd0;
      now_plus_one <= 16'd1;
      age_limit_low <= 17'd0;
      age_limit_high <= 17'd0;
    end else begin
      timeout <= cfg_timeout;
      tick <= time_tick;
      now <= now_next;
      if (tick) begin
        now_plus_one <= now_plus_one + 16'd1;
      end
      age_limit_low <= {1'b0, now_next} + {1'b1, ~timeout};
      age_limit_high <= {1'b0, now_next} + {1'b0, ~timeout};
    end
  end

  // input fifos
  logic [SUBBANKS-1:0] head_valid;
  req_t                head [SUBBANKS];
  logic [SUBBANKS-1:0] head_take;

  for (genvar s = 0; s < SUBBANKS; s++) begin : g_fifo
    frx_context_fifo #(
      .DEPTH (REQ_CREDITS)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (req_valid[s]),
      .in_data    (req_data[REQ_W*s+:REQ_W]),
      .head_valid (head_valid[s]),
      .head       (head[s]),
      .head_take  (head_take[s]),
      .credit     (req_credit[s])
    );
  end

  // egress done notices
  logic       done_seen;
  logic [7:0] done_tag;
  logic       done_overlap;
  logic       done_head_valid;
  logic [8:0] done_head;
  logic       done_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= egr_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= egr_done_tag;
    done_overlap <= egr_done_overlap;
  end

  frx_context_queue #(
    .WIDTH  (9),
    .DEPTH  (POSTED_MAX),
    .WRITES (1)
  ) u_done_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (done_seen),
    .write_data  ({done_tag, done_overlap}),
    .read_enable (done_pop),
    .read_valid  (done_head_valid),
    .read_data   (done_head),
    .count       ()
  );

  // internal operations, egress done ahead of overlap aborts
  logic [1:0]      overlap_valid;
  logic [1:0][6:0] overlap_entry;
  logic [1:0][2:0] overlap_page;
  logic [1:0]      overlap_take;
  logic [1:0]      done_here;
  logic [1:0]      internal_valid;
  logic [1:0][1:0] internal_kind;
  logic [1:0][6:0] internal_entry;
  logic [1:0]      internal_overlap;
  logic [1:0]      internal_take;

  always_comb begin
    for (int s = 0; s < SUBBANKS; s++) begin
      done_here[s] = done_head_valid && (done_head[8] == 1'(s));
      internal_valid[s] = done_here[s] || overlap_valid[s];
      internal_kind[s] = done_here[s] ? KIND_EGRESS : KIND_OVERLAP;
      internal_entry[s] = done_here[s] ? done_head[7:1] : overlap_entry[s];
      internal_overlap[s] = done_here[s] && done_head[0];
      overlap_take[s] = internal_take[s] && !done_here[s];
    end
  end

  assign done_pop = |(internal_take & done_here);

  // completion queue room for every operation in flight, one bank per sub-bank
  logic [1:0][1:0]       in_flight;
  logic [1:0][CQ_COUNT_W-1:0] cq_count;
  logic [1:0]            admit_enable;

  always_comb begin
    for (int s = 0; s < SUBBANKS; s++) begin
      admit_enable[s] = (CQ_BANK_DEPTH[s] - int'(cq_count[s])) > int'(in_flight[s]);
    end
  end

  // sub-bank pipelines
  logic [3:0][2:0]         low_pages;
  logic [3:0][2:0]         high_pages;
  logic [3:0]              free_count;
  logic [1:0][2:0]         need_count;
  logic [1:0]              need_claims;
  logic [1:0][7:0]         alloc_mask;
  logic [1:0][6:0]         alloc_entry;
  logic [1:0][7:0]         release_mask;
  logic [1:0][7:0]         overlap_pages;
  logic [1:0][7:0][7:0]    raise_words;
  logic [1:0]              completion_valid;
  cpl_t                    completion [SUBBANKS];
  logic [1:0]              egress_valid;
  egr_req_t                egress [SUBBANKS];

  // sub-bank 0 takes the lowest free pages and sub-bank 1 the highest. sub-bank 1 is offered what is left after
  // the pages sub-bank 0's request needs, counted before sub-bank 0's verdict so that the verdict stays out of it.
  for (genvar s = 0; s < SUBBANKS; s++) begin : g_subbank
    pull_ret_t pull_ret;

    frx_context_pipeline #(
      .SUBBANK (1'(s))
    ) u_pipeline (
      .clk              (clk),
      .rst_n            (rst_n),
      .admit_enable     (admit_enable[s]),
      .request_valid    (head_valid[s]),
      .request          (head[s]),
      .request_take     (head_take[s]),
      .internal_valid   (internal_valid[s]),
      .internal_kind    (internal_kind[s]),
      .internal_entry   (internal_entry[s]),
      .internal_overlap (internal_overlap[s]),
      .internal_page    (overlap_page[s]),
      .internal_take    (internal_take[s]),
      .in_flight        (in_flight[s]),
      .now              (now),
      .age_limit_low    (age_limit_low),
      .age_limit_high   (age_limit_high),
      .free_pages       ((s == 0) ? low_pages : high_pages),
      .free_count       (free_count),
      .other_count      ((s == 0) ? 3'd0 : need_count[0]),
      .other_claims     ((s == 0) ? 1'b0 : need_claims[0]),
      .need_count       (need_count[s]),
      .need_claims      (need_claims[s]),
      .alloc_mask       (alloc_mask[s]),
      .alloc_entry      (alloc_entry[s]),
      .release_mask     (release_mask[s]),
      .overlap_pages    (overlap_pages[s]),
      .raise_words      (raise_words[s]),
      .pull_ret_valid   (pull_ret_valid[s]),
      .pull_ret         (pull_ret),
      .completion_valid (completion_valid[s]),
      .completion       (completion[s]),
      .egress_valid     (egress_valid[s]),
      .egress           (egress[s])
    );

    assign pull_ret_data[PULL_RET_W*s+:PULL_RET_W] = pull_ret;
  end

  // pages
  frx_context_pages u_pages (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_mask    (alloc_mask),
    .alloc_entry   (alloc_entry),
    .release_mask  (release_mask),
    .raise_words   (raise_words),
    .overlap_busy  (overlap_pages[0] | overlap_pages[1]),
    .landed_valid  (landed_valid),
    .landed_data   (landed_data),
    .low_pages     (low_pages),
    .high_pages    (high_pages),
    .free_count    (free_count),
    .overlap_valid (overlap_valid),
    .overlap_entry (overlap_entry),
    .overlap_page  (overlap_page),
    .overlap_take  (overlap_take),
    .page_clear    (page_clear),
    .page_drained  (page_drained),
    .pages_used    (pages_used)
  );

  // completion queue, reserved fields left out
  logic [1:0]                  cq_valid;
  logic [1:0][CPL_ENTRY_W-1:0] cq_head;
  logic [1:0]                  cq_pop;
  logic [2:0]                  credits;
  logic                        credit_seen;
  logic                        last_bank;
  logic                        bank;

  for (genvar s = 0; s < SUBBANKS; s++) begin : g_completion
    logic [$clog2(CQ_BANK_DEPTH[s] + 1)-1:0] count;

    assign cq_count[s] = CQ_COUNT_W'(count);

    frx_context_queue #(
      .WIDTH  (CPL_ENTRY_W),
      .DEPTH  (CQ_BANK_DEPTH[s]),
      .WRITES (1)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (completion_valid[s]),
      .write_data  ({completion[s][113:16], completion[s][14:0]}),
      .read_enable (cq_pop[s]),
      .read_valid  (cq_valid[s]),
      .read_data   (cq_head[s]),
      .count       (count)
    );
  end

  // banks take turns when both hold completions
  assign bank = cq_valid[1] && (!cq_valid[0] || !last_bank);
  assign cq_pop[0] = cq_valid[0] && !bank && (credits != 3'd0);
  assign cq_pop[1] = cq_valid[1] && bank && (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      credits <= 3'(CPL_CREDITS);
      cpl_valid <= 1'b0;
      last_bank <= 1'b0;
    end else begin
      credit_seen <= cpl_credit;
      credits <= credits - {2'b00, |cq_pop} + {2'b00, credit_seen};
      cpl_valid <= |cq_pop;
      if (|cq_pop) begin
        last_bank <= bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|cq_pop) begin
      cpl_data <= {14'd0, cq_head[bank][CPL_ENTRY_W-1:15], 1'b0, cq_head[bank][14:0]};
    end
  end

  // egress requests, both sub-banks may post in one cycle
  logic [1:0][EGR_REQ_W-1:0] egress_write;
  logic                      egress_head_valid;
  logic [EGR_REQ_W-1:0]      egress_head;

  always_comb begin
    for (int s = 0; s < SUBBANKS; s++) begin
      egress_write[s] = egress[s];
    end
  end

  frx_context_queue #(
    .WIDTH  (EGR_REQ_W),
    .DEPTH  (POSTED_MAX),
    .WRITES (SUBBANKS)
  ) u_egress_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (egress_valid),
    .write_data  (egress_write),
    .read_enable (1'b1),
    .read_valid  (egress_head_valid),
    .read_data   (egress_head),
    .count       ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_req_valid <= 1'b0;
    end else begin
      egr_req_valid <= egress_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_head_valid) begin
      egr_req_data <= egress_head;
    end
  end

endmodule
