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

  input  logic         read_ready,
  input  logic         read_fetch,
  input  logic         egress_blocked,
  output logic         read_issue,
  output logic [4:0]   read_row,
  output logic [2:0]   read_shift,
  output logic [11:0]  read_pages,
  output logic [1:0]   read_partition,
  output logic         carry_issue,
  output logic [4:0]   carry_row,
  output logic [2:0]   carry_shift,
  output logic [11:0]  carry_pages,
  output logic [1:0]   carry_partition,

  output logic         stage_valid,
  output logic         stage_emit,
  output logic         stage_last,
  output logic         stage_need_next,
  output logic [5:0]   stage_keep,
  output logic [2:0]   stage_word_shift,
  output logic [2:0]   stage_byte_shift,
  output logic [2:0]   stage_carry_shift,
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
    logic        carry;
    logic [4:0]  last_beat;
    logic [5:0]  last_keep;
  } plan_t;

  typedef struct packed {
    logic [1:0]  partition;
    logic [7:0]  tag;
    logic [11:0] pages;
    logic [2:0]  word_shift;
    logic [4:0]  row;
  } carry_t;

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
  logic [3:0] head_ready;
  logic [3:0] head_overlap;
  logic [3:0] result_ready;
  logic [3:0] result_overlap;
  logic [3:0] pop;
  queued_t    head [PARTITIONS];
  queued_t    checked [PARTITIONS];

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_queue
    queued_t entry;
    logic [QUEUED_W-1:0] head_bits;
    logic [QUEUED_W-1:0] check_bits;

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
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .push           (request_valid[partition]),
      .push_data      (entry),
      .pop            (pop[partition]),
      .head_valid     (head_valid[partition]),
      .head_ready     (head_ready[partition]),
      .head_overlap   (head_overlap[partition]),
      .head_data      (head_bits),
      .check_data     (check_bits),
      .result_ready   (result_ready[partition]),
      .result_overlap (result_overlap[partition])
    );

    assign head[partition] = queued_t'(head_bits);
    assign checked[partition] = queued_t'(check_bits);
  end

  // page status of every partition
  logic [31:0] page_full;

  always_comb begin
    page_full = '1;
    for (int column = 0; column < 8; column++) begin
      page_full = page_full & column_page_full[32*column +: 32];
    end
  end

  // One entry of each queue is checked per cycle, and the result marks its slot a cycle later. An entry is
  // ready once its pages are drained and either full and written or flagged. Nothing lands in them after
  // that, so the mark stays, and the pick reads registered marks only.
  typedef struct packed {
    logic full;
    logic drained;
    logic overlap;
  } status_t;

  status_t    evaluated [PARTITIONS];
  logic [3:0] column_done;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      logic [7:0] last_word;
      last_word = checked[partition].last_byte[10:3];
      for (int page = 0; page < 8; page++) begin
        check_page[8*partition + page] = checked[partition].pages[last_word[7:6]].page == 3'(page);
      end
      check_last[6*partition +: 6] = last_word[5:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      logic [1:0] last_window;
      logic       full;
      logic       empty;
      logic       seen;
      last_window = checked[partition].last_byte[10:9];
      full = 1'b1;
      empty = 1'b1;
      seen = 1'b0;
      for (int window = 0; window < WINDOWS; window++) begin
        page_slot_t slot;
        logic [4:0] page;
        slot = checked[partition].pages[window];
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
      evaluated[partition].full <= full;
      evaluated[partition].drained <= empty;
      evaluated[partition].overlap <= seen;
    end
  end

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      column_done[partition] = 1'b1;
      for (int column = 0; column < 8; column++) begin
        column_done[partition] = column_done[partition] && column_check_done[4*column + partition];
      end
      result_ready[partition] = evaluated[partition].drained
                                && (evaluated[partition].overlap || (evaluated[partition].full && column_done[partition]));
      result_overlap[partition] = evaluated[partition].overlap;
    end
  end

  // beats of each head, from its length and strip
  typedef struct packed {
    logic       carry;
    logic [4:0] last_beat;
    logic [5:0] last_keep;
  } shape_t;

  shape_t shape [PARTITIONS];

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      logic [7:0]  last_word;
      logic [10:0] payload_last;
      logic [4:0]  last_read;
      last_word = head[partition].last_byte[10:3];
      payload_last = head[partition].last_byte - {5'd0, head[partition].strip};
      last_read = 5'((last_word - {5'd0, head[partition].strip[5:3]}) >> 3);
      shape[partition].carry = last_read != payload_last[10:6];
      shape[partition].last_beat = payload_last[10:6];
      shape[partition].last_keep = payload_last[5:0];
    end
  end

  // round robin over the partitions in the order 0, 2, 1, 3, which alternates the two macro groups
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
  logic       stage_carry_done;
  logic [9:0] stage_carry_user;

  // a drop waits while the last read of the same partition is due to report done
  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      done_busy[partition] = stage_valid && ((stage_finish && stage_user[9:8] == 2'(partition))
                                             || (stage_carry_done && stage_carry_user[9:8] == 2'(partition)));
      startable[partition] = head_ready[partition] && !head_overlap[partition] && plan_count != 2'd2;
      droppable[partition] = head_ready[partition] && head_overlap[partition] && !done_busy[partition];
    end
  end

  // After a datagram with a carry read the other group goes first, so that the carry read shares a cycle.
  // While the egress has no credit and the other group has a request queued, the same group waits for it,
  // because its carry read would otherwise take a slot of the held pipeline alone.
  logic       last_carry;
  logic       last_group;
  logic [1:0] group_queued;
  logic [3:0] preferred;
  logic [3:0] allowed;

  assign group_queued = {head_valid[3] || head_valid[2], head_valid[1] || head_valid[0]};

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      logic same;
      logic wait_other;
      same = last_carry && partition[1] == last_group;
      wait_other = same && egress_blocked && group_queued[!last_group];
      preferred[partition] = droppable[partition] || (startable[partition] && !same);
      allowed[partition] = droppable[partition] || (startable[partition] && !wait_other);
    end
  end

  always_comb begin
    picked = 1'b0;
    pick = 2'd0;
    for (int offset = 0; offset < PARTITIONS; offset++) begin
      logic [1:0] place;
      logic [1:0] candidate;
      place = turn + 2'(offset);
      candidate = {place[0], place[1]};
      if (!picked && preferred[candidate]) begin
        picked = 1'b1;
        pick = candidate;
      end
    end
    for (int offset = 0; offset < PARTITIONS; offset++) begin
      logic [1:0] place;
      logic [1:0] candidate;
      place = turn + 2'(offset);
      candidate = {place[0], place[1]};
      if (!picked && allowed[candidate]) begin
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
      turn <= {pick[0], pick[1]} + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_carry <= 1'b0;
      last_group <= 1'b0;
    end else if (pick_start) begin
      last_carry <= shape[pick].carry;
      last_group <= pick[1];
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
    chosen.carry = shape[pick].carry;
    chosen.last_beat = shape[pick].last_beat;
    chosen.last_keep = shape[pick].last_keep;
  end

  assign first_load = (plan_take && plan_count == 2'd2) || (pick_start && (plan_count == 2'd0 || (plan_count == 2'd1 && plan_take)));
  assign second_load = pick_start && plan_count == 2'd1 && !plan_take;

  // the prepared plans load on an enable and not behind a clock gate, because the pick settles late in the
  // cycle and a gate is clocked ahead of the registers that it feeds
  always_ff @(posedge clk) begin
    if (first_load) begin
      plan_first <= plan_count == 2'd2 ? plan_second : chosen;
    end
    if (second_load) begin
      plan_second <= chosen;
    end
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

  // rows of the current datagram, one per cycle while the read stage takes them. A datagram whose last beat
  // reaches one word into a further row reads that word once its rows are done. That carry read goes beside
  // the next datagram's row when the two are in different macro groups, and alone when they share one.
  // With no datagram behind it, it waits while the egress has no credit and the other group has a request
  // queued, for one to pair with.
  logic [4:0] read_index;
  logic       carry_pending;
  logic       carry_clash;
  logic       finish;
  logic       carry_clk;
  carry_t     carry;

  assign carry_clash = carry_pending && current_plan.partition[1] == carry.partition[1];
  assign read_issue = read_ready && current_valid && !carry_clash;
  assign carry_issue = read_ready && carry_pending && (current_valid || !egress_blocked || !group_queued[!carry.partition[1]]);
  assign finish = read_issue && read_index == current_plan.last_beat;
  assign plan_take = plan_count != 2'd0 && (!current_valid || finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_count <= 2'd0;
      current_valid <= 1'b0;
      read_index <= 5'd0;
      carry_pending <= 1'b0;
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
      if (finish && current_plan.carry) begin
        carry_pending <= 1'b1;
      end else if (carry_issue) begin
        carry_pending <= 1'b0;
      end
    end
  end

  frx_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (finish && current_plan.carry),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry.partition <= current_plan.partition;
    carry.tag <= current_plan.tag;
    carry.pages <= current_plan.pages;
    carry.word_shift <= current_plan.word_shift;
    carry.row <= current_plan.last_beat + 5'd1;
  end

  assign read_row = read_index;
  assign read_shift = current_plan.word_shift;
  assign read_pages = current_plan.pages;
  assign read_partition = current_plan.partition;
  assign carry_row = carry.row;
  assign carry_shift = carry.word_shift;
  assign carry_pages = carry.pages;
  assign carry_partition = carry.partition;

  // address stage of the read pipeline
  logic last_row;

  assign last_row = read_index == current_plan.last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (read_ready) begin
      stage_valid <= read_issue || carry_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_ready) begin
      stage_emit <= read_issue;
      stage_last <= last_row;
      stage_need_next <= !last_row || current_plan.carry;
      stage_keep <= last_row ? current_plan.last_keep : 6'd63;
      stage_word_shift <= current_plan.word_shift;
      stage_byte_shift <= current_plan.byte_shift;
      stage_carry_shift <= carry_issue ? carry.word_shift : current_plan.word_shift;
      stage_user <= {current_plan.partition, current_plan.tag};
      stage_finish <= finish && !current_plan.carry;
      stage_carry_done <= carry_issue;
      stage_carry_user <= {carry.partition, carry.tag};
    end
  end

  // egress done once the datagram's last read leaves the address stage, or at once for an overlap.
  // A carry read and the next datagram's last row can finish two partitions in one cycle.
  logic [3:0] done_read;
  logic [3:0] done_carry;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      done_read[partition] = done_busy[partition] && read_fetch;
      done_carry[partition] = stage_carry_done && stage_carry_user[9:8] == 2'(partition);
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

  // the tag counts only with its valid, so a drop's tag is the head's whatever the pick
  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (done_read[partition]) begin
        egr_done_tag[8*partition +: 8] <= done_carry[partition] ? stage_carry_user[7:0] : stage_user[7:0];
      end else begin
        egr_done_tag[8*partition +: 8] <= head[partition].tag;
      end
    end
  end

endmodule
