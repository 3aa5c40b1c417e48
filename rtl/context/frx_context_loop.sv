module frx_context_loop
  import frx_pkg::*;
(
  input  logic            valid,
  input  logic [1:0]      kind,
  input  logic [47:0]     key,
  input  logic [10:0]     first_length,
  input  logic            first_more,
  input  logic            second_more,
  input  logic [2:0]      overlap_page,

  // fragment terms prepared in c2
  input  logic [11:0]     first_end,
  input  logic [11:0]     second_end,
  input  logic [11:0]     length_sum,
  input  logic [11:0]     request_end,
  input  logic [3:0]      first_windows,
  input  logic [3:0]      all_windows,
  input  logic            merged,
  input  logic [11:0]     first_open_limit,
  input  logic            second_open_over,
  input  logic [11:0]     second_open_limit,
  input  logic            second_open_conflict,
  input  logic            open_target_valid,
  input  logic [11:0]     open_target,
  input  logic [11:0]     open_total,
  input  logic            open_total_short,
  input  logic            strip_from_request,
  input  logic [5:0]      request_strip,
  input  logic            request_strip_too_long,

  // entry as seen by this operation, with its key compare done per source
  input  context_t        context_old,
  input  logic            key_match,

  input  logic [15:0]     now,
  input  logic [16:0]     age_limit_low,
  input  logic [16:0]     age_limit_high,

  // pages, with the other sub-bank's need in this cycle
  input  logic [3:0][2:0] free_pages,
  input  logic [3:0]      free_count,
  input  logic [2:0]      other_count,
  input  logic            other_claims,
  output logic [2:0]      need_count,
  output logic            need_claims,

  // updated entry, applied in c4 when the request is accepted
  output context_t        context_grown,
  output logic [7:0]      pages_taken,

  // flags for the verdict in c4
  output logic            state_free,
  output logic            miss_occupied,
  output logic            hit_open,
  output logic            first_past_total,
  output logic            second_past_total,
  output logic            first_no_pages,
  output logic            all_no_pages,
  output logic            post_ready,
  output logic            strip_fails,
  output logic            internal_abort,
  output logic            egress_release,
  output logic            occupant_older
);

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_SWEEP = 2'd1;
  localparam logic [1:0] KIND_EGRESS = 2'd2;
  localparam logic [1:0] KIND_OVERLAP = 2'd3;

  // a + b == c without a carry chain
  function automatic logic sum_equals(input logic [12:0] a, input logic [12:0] b, input logic [12:0] c);
    logic [12:0] carry_in;
    logic [11:0] carry_out;
    carry_in = a ^ b ^ c;
    carry_out = (a[11:0] & b[11:0]) | ((a[11:0] ^ b[11:0]) & ~c[11:0]);
    sum_equals = (carry_in == {carry_out, 1'b0});
  endfunction

  // a + b > c as one carry-save step and one carry chain
  function automatic logic sum_exceeds(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    logic [11:0] sum;
    logic [12:0] carry;
    sum = a ^ b ^ ~c;
    carry = {(a & b) | (a & ~c) | (b & ~c), 1'b0};
    sum_exceeds = (({2'b00, sum} + {1'b0, carry}) >= 14'd4096);
  endfunction

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  function automatic logic [1:0] rank_of(input logic [3:0] bits, input int window);
    rank_of = 2'(count_ones(bits & ((4'd1 << window) - 4'd1)));
  endfunction

  logic is_request;
  logic is_sweep;
  logic is_egress;
  logic is_overlap;

  assign is_request = valid && (kind == KIND_REQUEST);
  assign is_sweep = valid && (kind == KIND_SWEEP);
  assign is_egress = valid && (kind == KIND_EGRESS);
  assign is_overlap = valid && (kind == KIND_OVERLAP);

  // entry state. free entries are always written as zero, so a miss on a free entry reads zero counts and an empty map.
  logic state_open;
  logic state_posted;

  assign state_free = (context_old.state == STATE_FREE);
  assign state_open = (context_old.state == STATE_OPEN);
  assign state_posted = (context_old.state == STATE_POSTED);
  assign miss_occupied = !state_free && !key_match;
  assign hit_open = state_open && key_match;

  // age against the timeout
  logic arrival_later;

  assign arrival_later = (context_old.arrival > now);
  assign occupant_older = arrival_later ? ({1'b0, context_old.arrival} <= age_limit_high)
                                        : (!age_limit_low[16] && ({1'b0, context_old.arrival} <= age_limit_low));

  // byte counts, total known
  logic [11:0] received;
  logic [11:0] total;
  logic        total_known;
  logic        first_over_known;
  logic        second_over_known;
  logic        first_conflict_known;
  logic        second_conflict_known;
  logic        complete_known;

  assign received = context_old.received;
  assign total = context_old.total;
  assign total_known = (total != 12'd0);

  assign first_over_known = sum_exceeds(received, {1'b0, first_length}, total);
  assign second_over_known = sum_exceeds(received, length_sum, total);
  assign first_conflict_known = (!first_more && (first_end != total)) || (first_end > total);
  assign second_conflict_known = (!second_more && (second_end != total)) || (second_end > total);
  assign complete_known = sum_equals({1'b0, received}, {1'b0, length_sum}, {1'b0, total});

  // byte counts, total unknown before this request
  logic [11:0] highest_end;
  logic        end_over_open_total;
  logic        first_over_open;
  logic        second_over_open;
  logic        complete_open;

  // the spare bits hold the highest fragment end. a fragment accepted before the last one can end beyond the
  // total and leave a hole that the byte count does not show, so the request that sets the total fails instead.
  assign highest_end = context_old.spare[11:0];
  assign end_over_open_total = (highest_end > open_total);

  assign first_over_open = (received > first_open_limit) || (!first_more && end_over_open_total);
  assign second_over_open = second_open_over || (received > second_open_limit) || second_open_conflict
                         || (first_more && !second_more && end_over_open_total);
  assign complete_open = open_target_valid && (received == open_target);

  assign first_past_total = total_known ? (first_over_known || first_conflict_known) : first_over_open;
  assign second_past_total = merged && (total_known ? (second_over_known || second_conflict_known) : second_over_open);

  // page allocation. sub-bank 1 is offered what sub-bank 0 leaves, so both outcomes of sub-bank 0's claim are
  // compared in parallel and the claim only selects between them.
  logic [3:0] map_valid;
  logic [3:0] need_first;
  logic [3:0] need_all;
  logic [2:0] count_first;
  logic [2:0] count_all;
  logic       first_short_alone;
  logic       first_short_shared;
  logic       all_short_alone;
  logic       all_short_shared;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      map_valid[w] = context_old.pages[w].valid;
    end
  end

  assign need_first = first_windows & ~map_valid;
  assign need_all = all_windows & ~map_valid;
  assign count_first = count_ones(need_first);
  assign count_all = count_ones(need_all);

  assign first_short_alone = ({1'b0, count_first} > free_count);
  assign first_short_shared = (count_first != 3'd0) && (({1'b0, count_first} + {1'b0, other_count}) > free_count);
  assign all_short_alone = ({1'b0, count_all} > free_count);
  assign all_short_shared = (count_all != 3'd0) && (({1'b0, count_all} + {1'b0, other_count}) > free_count);
  assign first_no_pages = other_claims ? first_short_shared : first_short_alone;
  assign all_no_pages = other_claims ? all_short_shared : all_short_alone;

  assign need_count = count_all;
  assign need_claims = is_request && !miss_occupied;

  page_map_t map_grown;

  always_comb begin
    map_grown = context_old.pages;
    pages_taken = 8'd0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (need_all[w]) begin
        map_grown[w].valid = 1'b1;
        map_grown[w].page = free_pages[rank_of(need_all, w)];
        pages_taken[map_grown[w].page] = 1'b1;
      end
    end
  end

  // completion and strip check, both outcomes of total_known in parallel
  logic [5:0] final_strip;
  logic       strip_too_long;
  logic       old_strip_over_total;
  logic       old_strip_over_open;

  assign final_strip = strip_from_request ? request_strip : context_old.strip;
  assign old_strip_over_total = (context_old.strip >= total[5:0]);
  assign old_strip_over_open = (context_old.strip >= open_total[5:0]);

  always_comb begin
    if (total_known) begin
      post_ready = complete_known && !state_posted;
      strip_too_long = (total[11:6] == 6'd0)
                    && (strip_from_request ? (request_strip >= total[5:0]) : old_strip_over_total);
    end else begin
      post_ready = complete_open && !state_posted;
      strip_too_long = open_total_short && (strip_from_request ? request_strip_too_long : old_strip_over_open);
    end
  end

  assign strip_fails = post_ready && strip_too_long;

  // internal operations
  logic overlap_owner;

  always_comb begin
    overlap_owner = 1'b0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (context_old.pages[w].valid && (context_old.pages[w].page == overlap_page)) begin
        overlap_owner = 1'b1;
      end
    end
  end

  // a reclaim of an older occupant on a miss would reuse this abort and release path
  assign internal_abort = (is_sweep && state_open && occupant_older) || (is_overlap && state_open && overlap_owner);
  assign egress_release = is_egress && state_posted;

  // entry after an accepted request
  always_comb begin
    context_grown = context_old;
    context_grown.key = key;
    context_grown.received = received + length_sum;
    context_grown.total = total_known ? total : open_total;
    context_grown.pages = map_grown;
    context_grown.strip = final_strip;
    context_grown.spare = '0;
    context_grown.spare[11:0] = (highest_end > request_end) ? highest_end : request_end;
    if (state_free) begin
      context_grown.arrival = now;
    end
    if (post_ready || state_posted) begin
      context_grown.state = STATE_POSTED;
    end else begin
      context_grown.state = STATE_OPEN;
    end
  end

endmodule
