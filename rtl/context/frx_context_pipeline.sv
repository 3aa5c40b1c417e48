module frx_context_pipeline
  import frx_pkg::*;
#(
  parameter logic SUBBANK = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // admission into c1
  input  logic                 admit_enable,
  input  logic                 request_valid,
  input  req_t                 request,
  output logic                 request_take,
  input  logic                 internal_valid,
  input  logic [1:0]           internal_kind,
  input  logic [6:0]           internal_entry,
  input  logic                 internal_overlap,
  input  logic [2:0]           internal_page,
  output logic                 internal_take,
  output logic [1:0]           in_flight,

  // time base
  input  logic [15:0]          now,
  input  logic [16:0]          age_limit_low,
  input  logic [16:0]          age_limit_high,

  // pages
  input  logic [3:0][2:0]      free_pages,
  input  logic [3:0]           free_count,
  input  logic [2:0]           other_count,
  input  logic                 other_claims,
  output logic [2:0]           need_count,
  output logic                 need_claims,
  output logic [7:0]           alloc_mask,
  output logic [6:0]           alloc_entry,
  output logic [7:0]           release_mask,
  output logic [7:0]           overlap_pages,
  output logic [7:0][7:0]      raise_words,

  // results
  output logic                 pull_ret_valid,
  output pull_ret_t            pull_ret,
  output logic                 completion_valid,
  output cpl_t                 completion,
  output logic                 egress_valid,
  output egr_req_t             egress
);

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_SWEEP = 2'd1;
  localparam logic [1:0] KIND_OVERLAP = 2'd3;

  // the fragment touches window w when it has bytes at or above 512w and below its end
  function automatic logic [3:0] touched_windows(input frag_t fragment, input logic [11:0] fragment_end);
    for (int w = 0; w < WINDOWS; w++) begin
      touched_windows[w] = (fragment.length != 11'd0)
                        && (fragment.offset[7:6] <= 2'(w))
                        && ((fragment_end[11:9] > 3'(w)) || ((fragment_end[11:9] == 3'(w)) && (fragment_end[8:0] != 9'd0)));
    end
  endfunction

  // words of [first_word, end_word) in window w
  function automatic logic [6:0] window_words(input logic [7:0] first_word, input logic [8:0] end_word, input logic [1:0] window);
    logic [6:0] low;
    logic [6:0] high;
    if (first_word[7:6] == window) begin
      low = {1'b0, first_word[5:0]};
    end else if (first_word[7:6] < window) begin
      low = 7'd0;
    end else begin
      low = 7'd64;
    end
    if (end_word[8:6] == {1'b0, window}) begin
      high = {1'b0, end_word[5:0]};
    end else if (end_word[8:6] > {1'b0, window}) begin
      high = 7'd64;
    end else begin
      high = 7'd0;
    end
    window_words = (high > low) ? (high - low) : 7'd0;
  endfunction

  function automatic logic [8:0] end_word_of(input logic [11:0] fragment_end);
    end_word_of = fragment_end[11:3] + {8'd0, (fragment_end[2:0] != 3'd0)};
  endfunction

  // init walk
  logic       ready;
  logic [6:0] init_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      init_index <= 7'd0;
    end else if (!ready) begin
      init_index <= init_index + 7'd1;
      if (init_index == 7'd127) begin
        ready <= 1'b1;
      end
    end
  end

  // c1: internal operations first, then requests, then the sweep
  logic       admit;
  logic       take_sweep;
  logic [6:0] sweep_index;

  assign admit = admit_enable && ready;
  assign internal_take = admit && internal_valid;
  assign request_take = admit && !internal_valid && request_valid;
  assign take_sweep = admit && !internal_valid && !request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= 7'd0;
    end else if (take_sweep) begin
      sweep_index <= sweep_index + 7'd1;
    end
  end

  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [6:0]  s1_entry;
  logic [47:0] s1_key;
  frag_t       s1_first;
  logic        s1_merged;
  frag_t       s1_second;
  logic        s1_overlap;
  logic [2:0]  s1_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (internal_valid) begin
      s1_kind <= internal_kind;
      s1_entry <= internal_entry;
    end else if (request_valid) begin
      s1_kind <= KIND_REQUEST;
      s1_entry <= request.entry;
    end else begin
      s1_kind <= KIND_SWEEP;
      s1_entry <= sweep_index;
    end
    s1_key <= request.key;
    s1_first <= request.first;
    s1_merged <= request.merged && request_valid && !internal_valid;
    s1_second <= request.merged ? request.second : '0;
    s1_overlap <= internal_overlap;
    s1_page <= internal_page;
  end

  // context sram, low and high halves
  logic [63:0] ram_low;
  logic [63:0] ram_high;
  logic        write_enable;
  logic [6:0]  write_address;
  context_t    write_word;

  frx_ram_128x64 u_ram_low (
    .clk           (clk),
    .read_enable   (s1_valid),
    .read_address  (s1_entry),
    .read_data     (ram_low),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[63:0])
  );

  frx_ram_128x64 u_ram_high (
    .clk           (clk),
    .read_enable   (s1_valid),
    .read_address  (s1_entry),
    .read_data     (ram_high),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[127:64])
  );

  // c1 to c2: forwarding source and fragment terms
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [6:0]  s2_entry;
  logic [6:0]  s3_entry;
  logic [6:0]  s4_entry;
  logic        s3_valid;
  logic        s4_valid;

  logic        match_c3;
  logic        match_c4;
  logic        match_c5;

  assign match_c3 = s2_valid && (s2_entry == s1_entry);
  assign match_c4 = s3_valid && (s3_entry == s1_entry);
  assign match_c5 = s4_valid && (s4_entry == s1_entry);

  logic [11:0] first_end;
  logic [11:0] second_end;
  logic [11:0] length_sum;
  logic [12:0] first_start;
  logic [12:0] second_start;
  logic [12:0] second_limit;
  logic [11:0] request_end;
  logic [11:0] open_total;
  logic        open_last;
  logic [12:0] open_target;
  logic        first_bad_length;
  logic        second_bad_length;
  logic        first_past_end;
  logic        second_past_end;
  logic        offset_zero_first;
  logic        offset_zero_second;
  logic [5:0]  request_strip;

  assign first_end = {1'b0, s1_first.offset, 3'b000} + {1'b0, s1_first.length};
  assign second_end = {1'b0, s1_second.offset, 3'b000} + {1'b0, s1_second.length};
  assign length_sum = {1'b0, s1_first.length} + {1'b0, s1_second.length};
  assign first_start = {2'b00, s1_first.offset, 3'b000};
  assign second_start = {2'b00, s1_second.offset, 3'b000};
  assign request_end = (s1_merged && (second_end > first_end)) ? second_end : first_end;

  // an end less the pair's length is the other fragment's start less its own length, one adder each
  always_comb begin
    if (!s1_first.more) begin
      second_limit = first_start - {2'b00, s1_second.length};
    end else if (!s1_second.more) begin
      second_limit = second_start - {2'b00, s1_first.length};
    end else begin
      second_limit = 13'd2048 - {2'b00, s1_first.length} - {2'b00, s1_second.length};
    end

    open_last = !s1_first.more || (s1_merged && !s1_second.more);
    if (!s1_first.more) begin
      open_total = first_end;
      open_target = first_start - {2'b00, s1_second.length};
    end else if (s1_merged && !s1_second.more) begin
      open_total = second_end;
      open_target = second_start - {2'b00, s1_first.length};
    end else begin
      open_total = 12'd0;
      open_target = 13'h1fff;
    end
  end

  assign first_bad_length = ((s1_first.length == 11'd0) && s1_first.more) || (!s1_first.more && (first_end == 12'd0));
  assign second_bad_length = ((s1_second.length == 11'd0) && s1_second.more) || (!s1_second.more && (second_end == 12'd0));
  assign first_past_end = (first_end > 12'd2048);
  assign second_past_end = (second_end > 12'd2048);
  assign offset_zero_first = (s1_first.offset == 8'd0);
  assign offset_zero_second = s1_merged && (s1_second.offset == 8'd0);
  assign request_strip = offset_zero_first ? s1_first.strip : s1_second.strip;

  // results of the operations ahead, for the key compare of the request behind them
  context_t s3_grown;
  context_t s3_old;
  context_t s3_final;
  context_t s4_word;
  context_t s5_word;
  logic     accept;
  logic     keep;
  logic     clear_context;

  logic        s2_fwd_c3;
  logic        s2_fwd_c4;
  logic        s2_fwd_c5;
  logic        s2_any_fwd;
  logic        s2_key_equals_next;
  logic        s2_key_equals_c4;
  logic        s2_key_equals_c5;
  logic [47:0] s2_key;
  frag_t       s2_first;
  logic        s2_merged;
  frag_t       s2_second;
  logic        s2_overlap;
  logic [2:0]  s2_page;
  logic [11:0] s2_first_end;
  logic [11:0] s2_second_end;
  logic [11:0] s2_length_sum;
  logic [11:0] s2_request_end;
  logic [3:0]  s2_first_windows;
  logic [3:0]  s2_all_windows;
  logic        s2_first_bad_length;
  logic        s2_second_bad_length;
  logic        s2_first_past_end;
  logic        s2_second_past_end;
  logic        s2_static_fail;
  logic [11:0] s2_first_open_limit;
  logic        s2_second_open_over;
  logic [11:0] s2_second_open_limit;
  logic        s2_second_open_conflict;
  logic        s2_open_target_valid;
  logic [11:0] s2_open_target;
  logic [11:0] s2_open_total;
  logic        s2_open_total_short;
  logic        s2_strip_from_request;
  logic [5:0]  s2_request_strip;
  logic        s2_request_strip_too_long;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_entry <= s1_entry;
    s2_fwd_c3 <= match_c3;
    s2_fwd_c4 <= !match_c3 && match_c4;
    s2_fwd_c5 <= !match_c3 && !match_c4 && match_c5;
    s2_any_fwd <= match_c3 || match_c4 || match_c5;
    s2_key_equals_next <= (s1_key == s2_key);
    s2_key_equals_c4 <= (accept && (s1_key == s3_grown.key)) || (keep && (s1_key == s3_old.key));
    s2_key_equals_c5 <= (s1_key == s4_word.key);
    s2_key <= s1_key;
    s2_first <= s1_first;
    s2_merged <= s1_merged;
    s2_second <= s1_second;
    s2_overlap <= s1_overlap;
    s2_page <= s1_page;
    s2_first_end <= first_end;
    s2_second_end <= second_end;
    s2_length_sum <= length_sum;
    s2_request_end <= request_end;
    s2_first_windows <= touched_windows(s1_first, first_end);
    s2_all_windows <= touched_windows(s1_first, first_end) | (s1_merged ? touched_windows(s1_second, second_end) : 4'd0);
    s2_first_bad_length <= first_bad_length;
    s2_second_bad_length <= second_bad_length;
    s2_first_past_end <= first_past_end;
    s2_second_past_end <= second_past_end;
    s2_static_fail <= first_bad_length || first_past_end || (s1_merged && (second_bad_length || second_past_end));
    // until the total is known, received bytes are held to 2048 so the 12-bit count cannot wrap
    s2_first_open_limit <= s1_first.more ? (12'd2048 - {1'b0, s1_first.length}) : first_start[11:0];
    s2_second_open_over <= second_limit[12];
    s2_second_open_limit <= second_limit[11:0];
    s2_second_open_conflict <= (!s1_first.more && ((!s1_second.more && (second_end != first_end)) || (second_end > first_end)))
                            || (s1_first.more && !s1_second.more && (first_end > second_end));
    s2_open_target_valid <= open_last && !open_target[12];
    s2_open_target <= open_target[11:0];
    s2_open_total <= open_total;
    s2_open_total_short <= (open_total[11:6] == 6'd0);
    s2_strip_from_request <= offset_zero_first || offset_zero_second;
    s2_request_strip <= request_strip;
    s2_request_strip_too_long <= (request_strip >= open_total[5:0]);
  end

  // c3: forwarding select and the context loop. the c3 source is still split into the updated and the old word,
  // and the verdict of the operation ahead picks between them here, outside its own loop.
  logic        select_grown;
  logic        select_old;
  logic        select_ram;
  context_t    context_old;
  logic        key_match;

  assign select_grown = s2_fwd_c3 && accept;
  assign select_old = s2_fwd_c3 && keep;
  assign select_ram = !s2_any_fwd;

  assign context_old = ({128{select_grown}} & s3_grown)
                     | ({128{select_old}} & s3_old)
                     | ({128{s2_fwd_c4}} & s4_word)
                     | ({128{s2_fwd_c5}} & s5_word)
                     | ({128{select_ram}} & {ram_high, ram_low});

  always_comb begin
    if (s2_fwd_c3) begin
      key_match = (accept && s2_key_equals_next) || (keep && (s2_key == s3_old.key));
    end else if (s2_fwd_c4) begin
      key_match = s2_key_equals_c4;
    end else if (s2_fwd_c5) begin
      key_match = s2_key_equals_c5;
    end else begin
      key_match = (s2_key == ram_low[47:0]);
    end
  end

  context_t    loop_grown;
  logic [7:0]  loop_taken;
  logic        loop_state_free;
  logic        loop_miss_occupied;
  logic        loop_hit_open;
  logic        loop_first_past_total;
  logic        loop_second_past_total;
  logic        loop_first_no_pages;
  logic        loop_all_no_pages;
  logic        loop_post_ready;
  logic        loop_strip_fails;
  logic        loop_internal_abort;
  logic        loop_egress_release;
  logic        loop_older;

  frx_context_loop u_loop (
    .valid                  (s2_valid),
    .kind                   (s2_kind),
    .key                    (s2_key),
    .first_length           (s2_first.length),
    .first_more             (s2_first.more),
    .second_more            (s2_second.more),
    .overlap_page           (s2_page),
    .first_end              (s2_first_end),
    .second_end             (s2_second_end),
    .length_sum             (s2_length_sum),
    .request_end            (s2_request_end),
    .first_windows          (s2_first_windows),
    .all_windows            (s2_all_windows),
    .merged                 (s2_merged),
    .first_open_limit       (s2_first_open_limit),
    .second_open_over       (s2_second_open_over),
    .second_open_limit      (s2_second_open_limit),
    .second_open_conflict   (s2_second_open_conflict),
    .open_target_valid      (s2_open_target_valid),
    .open_target            (s2_open_target),
    .open_total             (s2_open_total),
    .open_total_short       (s2_open_total_short),
    .strip_from_request     (s2_strip_from_request),
    .request_strip          (s2_request_strip),
    .request_strip_too_long (s2_request_strip_too_long),
    .context_old            (context_old),
    .key_match              (key_match),
    .now                    (now),
    .age_limit_low          (age_limit_low),
    .age_limit_high         (age_limit_high),
    .free_pages             (free_pages),
    .free_count             (free_count),
    .other_count            (other_count),
    .other_claims           (other_claims),
    .need_count             (need_count),
    .need_claims            (need_claims),
    .context_grown          (loop_grown),
    .pages_taken            (loop_taken),
    .state_free             (loop_state_free),
    .miss_occupied          (loop_miss_occupied),
    .hit_open               (loop_hit_open),
    .first_past_total       (loop_first_past_total),
    .second_past_total      (loop_second_past_total),
    .first_no_pages         (loop_first_no_pages),
    .all_no_pages           (loop_all_no_pages),
    .post_ready             (loop_post_ready),
    .strip_fails            (loop_strip_fails),
    .internal_abort         (loop_internal_abort),
    .egress_release         (loop_egress_release),
    .occupant_older         (loop_older)
  );

  // c3 result, kept as flags so that the verdict happens in c4
  logic [1:0]      s3_kind;
  frag_t           s3_first;
  logic            s3_merged;
  frag_t           s3_second;
  logic            s3_overlap;
  logic [7:0]      s3_taken;
  logic            s3_state_free;
  logic            s3_miss_occupied;
  logic            s3_hit_open;
  logic            s3_first_bad_length;
  logic            s3_second_bad_length;
  logic            s3_first_past_end;
  logic            s3_second_past_end;
  logic            s3_static_fail;
  logic            s3_first_past_total;
  logic            s3_second_past_total;
  logic            s3_first_no_pages;
  logic            s3_all_no_pages;
  logic            s3_post_ready;
  logic            s3_strip_fails;
  logic            s3_internal_abort;
  logic            s3_egress_release;
  logic            s3_older;
  logic [3:0][6:0] s3_first_words;
  logic [3:0][6:0] s3_second_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_entry <= s2_entry;
    s3_grown <= loop_grown;
    s3_old <= context_old;
    s3_taken <= loop_taken;
    s3_first <= s2_first;
    s3_merged <= s2_merged;
    s3_second <= s2_second;
    s3_overlap <= s2_overlap;
    s3_state_free <= loop_state_free;
    s3_miss_occupied <= loop_miss_occupied;
    s3_hit_open <= loop_hit_open;
    s3_first_bad_length <= s2_first_bad_length;
    s3_second_bad_length <= s2_second_bad_length;
    s3_first_past_end <= s2_first_past_end;
    s3_second_past_end <= s2_second_past_end;
    s3_static_fail <= s2_static_fail;
    s3_first_past_total <= loop_first_past_total;
    s3_second_past_total <= loop_second_past_total;
    s3_first_no_pages <= loop_first_no_pages;
    s3_all_no_pages <= loop_all_no_pages;
    s3_post_ready <= loop_post_ready;
    s3_strip_fails <= loop_strip_fails;
    s3_internal_abort <= loop_internal_abort;
    s3_egress_release <= loop_egress_release;
    s3_older <= loop_older;
    for (int w = 0; w < WINDOWS; w++) begin
      s3_first_words[w] <= window_words(s2_first.offset, end_word_of(s2_first_end), 2'(w));
      s3_second_words[w] <= window_words(s2_second.offset, end_word_of(s2_second_end), 2'(w));
    end
  end

  // c4: verdict in check order. no-pages on the first fragment implies it on the pair, so the pair's flag
  // alone stands for both in the reject.
  logic  s3_request;
  logic  reject;
  logic  first_fails;
  logic  second_fails;
  logic  internal_release;
  logic  abort_request;
  status_t status;
  logic  aborted;
  logic  describe_second;
  frag_t described;

  assign s3_request = s3_valid && (s3_kind == KIND_REQUEST);
  assign reject = s3_miss_occupied || s3_static_fail || s3_first_past_total || s3_second_past_total
               || s3_all_no_pages || s3_strip_fails;
  assign accept = s3_request && !reject;
  assign internal_release = s3_valid && (s3_internal_abort || s3_egress_release);
  assign abort_request = s3_request && reject && s3_hit_open;
  assign clear_context = abort_request || internal_release;
  assign keep = !accept && !clear_context;

  assign first_fails = s3_first_bad_length || s3_first_past_end || s3_first_past_total || s3_first_no_pages;
  assign second_fails = s3_merged && (s3_second_bad_length || s3_second_past_end || s3_second_past_total || s3_all_no_pages);

  always_comb begin
    if (s3_miss_occupied) begin
      status = STATUS_MISS_OCCUPIED;
    end else if (s3_first_bad_length) begin
      status = STATUS_BAD_LENGTH;
    end else if (s3_first_past_end) begin
      status = STATUS_PAST_END;
    end else if (s3_first_past_total) begin
      status = STATUS_PAST_TOTAL;
    end else if (s3_first_no_pages) begin
      status = STATUS_NO_PAGES;
    end else if (s3_merged && s3_second_bad_length) begin
      status = STATUS_BAD_LENGTH;
    end else if (s3_merged && s3_second_past_end) begin
      status = STATUS_PAST_END;
    end else if (s3_second_past_total) begin
      status = STATUS_PAST_TOTAL;
    end else if (s3_merged && s3_all_no_pages) begin
      status = STATUS_NO_PAGES;
    end else begin
      // strip at or past the total on completion
      status = STATUS_BAD_LENGTH;
    end

    if (!s3_request) begin
      if (s3_kind == KIND_SWEEP) begin
        status = STATUS_TIMEOUT;
      end else if ((s3_kind == KIND_OVERLAP) || s3_overlap) begin
        status = STATUS_OVERLAP;
      end else begin
        status = STATUS_OK;
      end
    end
  end

  assign describe_second = !s3_miss_occupied && !first_fails && (second_fails || (s3_strip_fails && s3_merged));
  assign aborted = abort_request || (s3_valid && s3_internal_abort)
                || (s3_request && s3_state_free && !first_fails && (second_fails || s3_strip_fails));
  assign described = describe_second ? s3_second : s3_first;

  // entry after the operation
  assign s3_final = ({128{accept}} & s3_grown) | ({128{keep}} & s3_old);

  // page bookkeeping
  always_comb begin
    release_mask = 8'd0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (clear_context && s3_old.pages[w].valid) begin
        release_mask[s3_old.pages[w].page] = 1'b1;
      end
    end
  end

  assign alloc_mask = accept ? s3_taken : 8'd0;
  assign alloc_entry = s3_entry;

  // completion and egress request
  always_comb begin
    completion = '0;
    completion.entry = s3_entry;
    completion.subbank = SUBBANK;
    completion.aborted = aborted;
    completion.status = status;
    if (s3_request) begin
      completion.key = s3_grown.key;
      completion.received = s3_miss_occupied ? 12'd0 : s3_old.received;
      completion.total = s3_miss_occupied ? 12'd0 : s3_old.total;
      completion.strip = described.strip;
      completion.more = described.more;
      completion.length = described.length;
      completion.offset = described.offset;
      completion.merged = s3_merged;
      completion.occupant_older = s3_older && s3_miss_occupied;
    end else begin
      completion.key = s3_old.key;
      completion.received = s3_old.received;
      completion.total = s3_old.total;
      completion.strip = s3_old.strip;
    end
  end

  assign completion_valid = (s3_request && reject) || internal_release;

  assign egress_valid = accept && s3_post_ready;
  assign egress.strip = s3_grown.strip;
  assign egress.total = s3_grown.total;
  assign egress.pages = s3_grown.pages;
  assign egress.tag = {SUBBANK, s3_entry};

  // c4: sram write and pull return
  logic            s4_pull_valid;
  logic            s4_discard;
  logic [7:0]      s4_first_offset;
  logic [10:0]     s4_first_length;
  logic            s4_merged;
  logic [7:0]      s4_second_offset;
  logic [10:0]     s4_second_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_pull_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_pull_valid <= s3_request;
    end
  end

  always_ff @(posedge clk) begin
    s4_entry <= s3_entry;
    s4_word <= s3_final;
    s4_discard <= !accept;
    s4_first_offset <= s3_first.offset;
    s4_first_length <= s3_first.length;
    s4_merged <= s3_merged;
    s4_second_offset <= s3_second.offset;
    s4_second_length <= s3_second.length;
  end

  assign write_enable = s4_valid || !ready;
  assign write_address = ready ? s4_entry : init_index;
  assign write_word = ready ? s4_word : '0;

  assign pull_ret_valid = s4_pull_valid;
  assign pull_ret.pages = s4_word.pages;
  assign pull_ret.second_length = s4_second_length;
  assign pull_ret.second_offset = s4_second_offset;
  assign pull_ret.second_discard = s4_merged && s4_discard;
  assign pull_ret.merged = s4_merged;
  assign pull_ret.first_length = s4_first_length;
  assign pull_ret.first_offset = s4_first_offset;
  assign pull_ret.first_discard = s4_discard;

  // pulled words per page, registered with the pull return
  logic [3:0][7:0] window_words_taken;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      window_words_taken[w] = {1'b0, s3_first_words[w]} + {1'b0, s3_second_words[w]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raise_words <= '0;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        raise_words[p] <= 8'd0;
        for (int w = 0; w < WINDOWS; w++) begin
          if (accept && s3_grown.pages[w].valid && (s3_grown.pages[w].page == 3'(p))) begin
            raise_words[p] <= window_words_taken[w];
          end
        end
      end
    end
  end

  // c5: last write held for forwarding
  always_ff @(posedge clk) begin
    s5_word <= s4_word;
  end

  // pages named by overlap aborts still ahead of c3
  always_comb begin
    overlap_pages = 8'd0;
    if (s1_valid && (s1_kind == KIND_OVERLAP)) begin
      overlap_pages[s1_page] = 1'b1;
    end
    if (s2_valid && (s2_kind == KIND_OVERLAP)) begin
      overlap_pages[s2_page] = 1'b1;
    end
  end

  assign in_flight = 2'({1'b0, s1_valid} + {1'b0, s2_valid} + {1'b0, s3_valid});

endmodule
