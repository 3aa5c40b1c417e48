module frx_gather_scheduler
  import frx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   egr_req_valid,
  input  logic [167:0] egr_req_data,
  input  logic [31:0]  page_drained,

  input  logic [31:0]  overlap_flags,
  input  logic [255:0] column_page_full,
  input  logic [31:0]  column_check_done,
  output logic [31:0]  check_page,
  output logic [23:0]  check_last,

  input  logic         read_stall,
  output logic         read_issue,
  output logic [4:0]   read_row,
  output logic [2:0]   read_shift,
  output logic [11:0]  read_pages,
  output logic [1:0]   read_partition,

  output logic         stage_valid,
  output logic         stage_emit,
  output logic         stage_last,
  output logic [5:0]   stage_keep,
  output logic [2:0]   stage_word_shift,
  output logic [2:0]   stage_byte_shift,
  output logic [9:0]   stage_user,

  output logic [3:0]   egr_done_valid,
  output logic [31:0]  egr_done_tag,
  output logic [3:0]   egr_done_overlap
);

  typedef struct packed {
    logic [5:0]  strip;
    logic [10:0] last_byte;
    page_map_t   pages;
    logic [7:0]  tag;
  } queued_t;

  typedef struct packed {
    logic [1:0]  partition;
    logic [7:0]  tag;
    logic [11:0] pages;
    logic [2:0]  word_shift;
    logic [2:0]  byte_shift;
    logic [4:0]  last_read;
    logic [4:0]  last_beat;
    logic [5:0]  last_keep;
  } plan_t;

  localparam int QUEUED_W = $bits(queued_t);

  // input registers
  logic [3:0]  request_valid;
  egr_req_t    request [PARTITIONS];
  logic [31:0] drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 4'b0000;
      drained <= '0;
    end else begin
      request_valid <= egr_req_valid;
      drained <= page_drained;
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      request[partition] <= egr_req_t'(egr_req_data[EGR_REQ_W*partition +: EGR_REQ_W]);
    end
  end

  // request queues
  logic [3:0] head_valid;
  logic [3:0] head_load;
  logic [3:0] pop;
  queued_t    head [PARTITIONS];

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_queue
    queued_t entry;
    logic [QUEUED_W-1:0] head_bits;

    always_comb begin
      entry.strip = request[partition].strip;
      entry.last_byte = 11'(request[partition].total - 12'd1);
      entry.pages = request[partition].pages;
      entry.tag = request[partition].tag;
    end

    frx_gather_queue #(
      .WIDTH (QUEUED_W),
      .DEPTH (8)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (request_valid[partition]),
      .push_data  (entry),
      .pop        (pop[partition]),
      .head_valid (head_valid[partition]),
      .head_data  (head_bits),
      .head_load  (head_load[partition])
    );

    assign head[partition] = queued_t'(head_bits);
  end

  // page status of every partition
  logic [31:0] page_full;

  always_comb begin
    page_full = '1;
    for (int column = 0; column < 8; column++) begin
      page_full = page_full & column_page_full[32*column +: 32];
    end
  end

  // head status, registered; the column checks of the last page register in parallel
  logic [3:0] status_fresh;
  logic [3:0] full_ok;
  logic [3:0] drained_ok;
  logic [3:0] overlap_seen;
  logic [4:0] last_read [PARTITIONS];
  logic [4:0] last_beat [PARTITIONS];
  logic [5:0] last_keep [PARTITIONS];

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      logic [7:0] last_word;
      last_word = head[partition].last_byte[10:3];
      for (int page = 0; page < 8; page++) begin
        check_page[8*partition + page] = head[partition].pages[last_word[7:6]].page == 3'(page);
      end
      check_last[6*partition +: 6] = last_word[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_fresh <= 4'b0000;
      full_ok <= 4'b0000;
      drained_ok <= 4'b0000;
      overlap_seen <= 4'b0000;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        logic [1:0] last_window;
        logic full;
        logic empty;
        logic seen;
        last_window = head[partition].last_byte[10:9];
        full = 1'b1;
        empty = 1'b1;
        seen = 1'b0;
        for (int window = 0; window < WINDOWS; window++) begin
          page_slot_t slot;
          logic [4:0] page;
          slot = head[partition].pages[window];
          page = {2'(partition), slot.page};
          if (window < int'(last_window) && !page_full[page]) begin
            full = 1'b0;
          end
          if (slot.valid && !drained[page]) begin
            empty = 1'b0;
          end
          if (slot.valid && overlap_flags[page]) begin
            seen = 1'b1;
          end
        end
        status_fresh[partition] <= !head_load[partition];
        full_ok[partition] <= full;
        drained_ok[partition] <= empty;
        overlap_seen[partition] <= seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      logic [7:0]  last_word;
      logic [10:0] payload_last;
      last_word = head[partition].last_byte[10:3];
      payload_last = head[partition].last_byte - {5'd0, head[partition].strip};
      last_read[partition] <= 5'((last_word - {5'd0, head[partition].strip[5:3]}) >> 3);
      last_beat[partition] <= payload_last[10:6];
      last_keep[partition] <= payload_last[5:0];
    end
  end

  // round robin over the partitions
  logic [3:0] column_done;
  logic [3:0] done_busy;
  logic [3:0] startable;
  logic [3:0] droppable;
  logic [1:0] turn;
  logic [1:0] pick;
  logic       picked;
  logic       pick_start;
  logic       pick_drop;
  logic [1:0] plan_count;
  logic       stage_finish;

  always_comb begin
    column_done = 4'b1111;
    for (int column = 0; column < 8; column++) begin
      column_done = column_done & column_check_done[4*column +: 4];
    end
  end

  // a drop waits while the last read of the same partition is due to report done
  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      logic ready;
      ready = head_valid[partition] && status_fresh[partition] && drained_ok[partition];
      done_busy[partition] = stage_valid && stage_finish && stage_user[9:8] == 2'(partition);
      startable[partition] = ready && !overlap_seen[partition] && full_ok[partition] && column_done[partition] && plan_count != 2'd2;
      droppable[partition] = ready && overlap_seen[partition] && !done_busy[partition];
    end
  end

  always_comb begin
    picked = 1'b0;
    pick = turn;
    for (int offset = 0; offset < PARTITIONS; offset++) begin
      logic [1:0] candidate;
      candidate = turn + 2'(offset);
      if (!picked && (startable[candidate] || droppable[candidate])) begin
        picked = 1'b1;
        pick = candidate;
      end
    end
    pick_start = picked && startable[pick];
    pick_drop = picked && droppable[pick];
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      pop[partition] = picked && pick == 2'(partition);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (picked) begin
      turn <= pick + 2'd1;
    end
  end

  // two prepared datagrams, so a pick never waits on this cycle's reads
  plan_t chosen;
  plan_t plan_first;
  plan_t plan_second;
  plan_t current_plan;
  logic  plan_take;
  logic  first_load;
  logic  second_load;
  logic  first_clk;
  logic  second_clk;
  logic  current_clk;
  logic  current_valid;

  always_comb begin
    chosen.partition = pick;
    chosen.tag = head[pick].tag;
    for (int window = 0; window < WINDOWS; window++) begin
      chosen.pages[3*window +: 3] = head[pick].pages[window].page;
    end
    chosen.word_shift = head[pick].strip[5:3];
    chosen.byte_shift = head[pick].strip[2:0];
    chosen.last_read = last_read[pick];
    chosen.last_beat = last_beat[pick];
    chosen.last_keep = last_keep[pick];
  end

  assign first_load = (plan_take && plan_count == 2'd2) || (pick_start && (plan_count == 2'd0 || (plan_count == 2'd1 && plan_take)));
  assign second_load = pick_start && plan_count == 2'd1 && !plan_take;

  frx_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    plan_first <= plan_count == 2'd2 ? plan_second : chosen;
  end

  frx_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    plan_second <= chosen;
  end

  frx_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (plan_take),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_plan <= plan_first;
  end

  // row reads of the current datagram, one per cycle unless the output stalls
  logic [4:0] read_index;
  logic       emit;
  logic       finish;

  assign emit = read_index <= current_plan.last_beat;
  assign read_issue = current_valid && !read_stall;
  assign finish = read_issue && read_index == current_plan.last_read;
  assign plan_take = plan_count != 2'd0 && (!current_valid || finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_count <= 2'd0;
      current_valid <= 1'b0;
      read_index <= 5'd0;
    end else begin
      plan_count <= plan_count + 2'(pick_start) - 2'(plan_take);
      if (plan_take) begin
        current_valid <= 1'b1;
        read_index <= 5'd0;
      end else if (finish) begin
        current_valid <= 1'b0;
      end else if (read_issue) begin
        read_index <= read_index + 5'd1;
      end
    end
  end

  assign read_row = read_index;
  assign read_shift = current_plan.word_shift;
  assign read_pages = current_plan.pages;
  assign read_partition = current_plan.partition;

  // address stage of the read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (!read_stall) begin
      stage_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_stall) begin
      stage_emit <= emit;
      stage_last <= read_index == current_plan.last_beat;
      stage_keep <= read_index == current_plan.last_beat ? current_plan.last_keep : 6'd63;
      stage_word_shift <= current_plan.word_shift;
      stage_byte_shift <= current_plan.byte_shift;
      stage_user <= {current_plan.partition, current_plan.tag};
      stage_finish <= finish;
    end
  end

  // egress done once the last row is read, or at once for an overlap
  logic [3:0] done_read;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      done_read[partition] = done_busy[partition] && !read_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_done_valid <= 4'b0000;
      egr_done_overlap <= 4'b0000;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        egr_done_valid[partition] <= done_read[partition] || (pick_drop && pick == 2'(partition));
        egr_done_overlap[partition] <= pick_drop && pick == 2'(partition);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (done_read[partition]) begin
        egr_done_tag[8*partition +: 8] <= stage_user[7:0];
      end else if (pick_drop && pick == 2'(partition)) begin
        egr_done_tag[8*partition +: 8] <= head[partition].tag;
      end
    end
  end

endmodule
