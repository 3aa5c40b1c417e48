package frx_model_pkg;

  import frx_pkg::*;

  localparam int DATAGRAM_BYTES = 2048;
  localparam int WINDOW_BYTES = 512;
  localparam int LATENCY_LIMIT = 14;

  // a released page may still be draining in the design for this many cycles
  localparam int DRAIN_SLACK = 96;

  // same-key lanes accepted this many cycles apart may still meet in the merge stage
  localparam int MERGE_SPAN = 16;

  localparam int DEFER_LIMIT = 64;
  localparam int UNMATCHED_LIMIT = 4000;
  localparam int RELAXED_AFTER = 300;

  // beats that can sit between the last row read and the egress port
  localparam int EGRESS_SLACK = 8;

  // TIMEOUT and PRESCALE, as the core sees them
  localparam int SETTING_TIMEOUT = 0;
  localparam int SETTING_PRESCALE = 1;
  localparam int SETTINGS = 2;
  localparam int SETTING_DELAY = 4;
  localparam longint SETTING_OPEN = 64'h7FFF_FFFF_FFFF_FFFF;

  // the first tick after a PRESCALE write may come this many cycles after it
  localparam longint FIRST_TICK_LIMIT = 65536;

  typedef enum int {
    DATAGRAM_OPEN,
    DATAGRAM_POSTED,
    DATAGRAM_DEAD,
    DATAGRAM_DONE
  } datagram_state_t;

  class frx_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1) return 0;
      value = next() >> 20;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic logic [7:0] payload_byte(logic [47:0] key, int position);
    logic [31:0] mix;
    mix = key[31:0] ^ {key[47:32], key[47:32]} ^ (position * 32'h9E37_79B1);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 13);
    return mix[7:0];
  endfunction

  function automatic int port_of(logic [47:0] key);
    logic [9:0] hash;
    hash = key_hash(key);
    return {hash[1:0], hash[2]};
  endfunction

  function automatic int entry_of(logic [47:0] key);
    logic [9:0] hash;
    hash = key_hash(key);
    return int'(hash[9:3]);
  endfunction

  // key with a chosen port and entry, the salt fills the upper bits
  function automatic logic [47:0] make_key(int port, int entry, int salt);
    logic [47:0] key;
    logic [9:0] want;
    logic [6:0] entry_bits;
    logic [2:0] port_bits;
    entry_bits = entry[6:0];
    port_bits = port[2:0];
    key = {salt[15:0], 6'b0, salt[31:16], 10'b0} ^ {16'h5A3C, 32'b0};
    want = {entry_bits, port_bits[0], port_bits[2:1]};
    key[9:0] = want ^ key_hash(key);
    return key;
  endfunction

  function automatic bit [3:0] windows_touched(int start, int length);
    bit [3:0] touched;
    touched = '0;
    if (length == 0) return touched;
    for (int w = 0; w < WINDOWS; w++) begin
      if (start < (w + 1) * WINDOW_BYTES && start + length > w * WINDOW_BYTES) touched[w] = 1'b1;
    end
    return touched;
  endfunction

  function automatic int count_ones(bit [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  function automatic string status_name(int status);
    case (status)
      0: return "OK";
      1: return "MISS_OCCUPIED";
      2: return "BAD_LENGTH";
      3: return "PAST_END";
      4: return "PAST_TOTAL";
      5: return "NO_PAGES";
      6: return "TIMEOUT";
      7: return "OVERLAP";
      8: return "RECLAIMED";
      default: return $sformatf("STATUS_%0d", status);
    endcase
  endfunction

  function automatic string cpl_text(cpl_t value);
    return $sformatf("%s aborted=%0d merged=%0d older=%0d sb=%0d entry=%0d key=%012h rx=%0d total=%0d off=%0d len=%0d more=%0d strip=%0d",
                     status_name(value.status), value.aborted, value.merged, value.occupant_older, value.subbank,
                     value.entry, value.key, value.received, value.total, value.offset, value.length, value.more,
                     value.strip);
  endfunction

  class frx_datagram;
    int              id;
    logic [47:0]     key;
    int              partition;
    int              subbank;
    int              entry;
    datagram_state_t state;
    int              received;
    int              total;
    int              strip;
    bit              strip_known;
    int              highest_end;
    int              generation;
    bit [3:0]        window_valid;
    int              page [WINDOWS];
    longint          arrival_min;
    longint          arrival_max;
    bit [255:0]      written;
    bit              overlap;
    int              payload_pending;
    bit              resolved;
    longint          resolved_cycle;
    bit              expects_egress;
    int              egress_beats;
    int              egress_seen;
    bit              pages_released;
  endclass

  class frx_descriptor;
    int            handle;
    int            lane;
    longint        accepted;
    desc_t         desc;
    int            port;
    int            partition;
    int            subbank;
    int            entry;
    bit            pulled;
    bit            processed;
    pull_t         pull;
    longint        pull_cycle;
    frx_datagram   datagram;
    bit            latency_check;
  endclass

  class frx_expected;
    cpl_t          value;
    cpl_t          mask;
    int            group;
    int            alternative;
    longint        since;
    frx_datagram   datagram;
    bit            releases;
  endclass

  typedef struct {
    bit          live;
    bit          posted;
    logic [47:0] key;
    int          received;
    int          total;
    int          strip;
    bit          strip_known;
    bit [3:0]    windows;
    int          highest_end;
    int          generation;
  } context_view_t;

  typedef struct {
    bit          discard;
    bit          failed;
    int          status;
    int          aborted;
    int          need;
    context_view_t after;
  } outcome_t;

  typedef struct {
    bit          discard_first;
    bit          discard_second;
    bit          merged;
    bit          free_view;
    int          completions;
    outcome_t    failure [2];
    int          failure_fragment [2];
    bit          split;
    context_view_t middle;
    context_view_t after;
  } combination_t;

  typedef struct {
    int     partition;
    int     need;
    longint cycle;
    int     handle;
  } page_check_t;

  // A value that the core may use from the cycle its write is raised until the cycle after which a later value is
  // certain. A PRESCALE value also keeps the latest cycle by which its first tick has come.
  typedef struct {
    int     value;
    longint first_use;
    longint last_use;
    longint settled;
    longint first_tick;
  } setting_span_t;

  class frx_model;
    int                errors;
    int                error_limit;
    longint            now;

    int                setting_register [SETTINGS];
    setting_span_t     setting_spans [SETTINGS][$];

    frx_descriptor     descriptors [int];
    frx_descriptor     waiting [PORTS][$];
    frx_descriptor     pulls [PORTS][$];
    frx_descriptor     payload_ready [$];

    frx_datagram       contexts [PARTITIONS][SUBBANKS][ENTRIES];
    frx_datagram       page_owner [PARTITIONS][PAGES];
    longint            page_busy_until [PARTITIONS][PAGES];
    int                page_unsent [PARTITIONS][PAGES];
    byte unsigned      used_history [PARTITIONS][1024];
    page_check_t       page_checks [$];

    frx_expected       expected [PARTITIONS][$];
    frx_datagram       egress_expected [$];
    cpl_t              unmatched [$];
    int                unmatched_lane [$];
    longint            unmatched_since [$];

    bit                egress_active;
    logic [9:0]        egress_user;
    byte unsigned      egress_bytes [$];
    frx_datagram       egress_datagram;

    int                next_datagram;
    int                next_group;
    int                datagrams_started;

    longint            count_accepted;
    longint            count_pulls;
    longint            count_completions;
    longint            count_exceptions;
    longint            count_merged_known;
    longint            count_merged_possible;
    longint            count_egress_packets;
    longint            count_ok;
    longint            count_timeouts;
    longint            count_status [16];
    longint            count_subbank [PARTITIONS][SUBBANKS];

    function new();
      error_limit = 30;
      errors = 0;
      setting_register[SETTING_TIMEOUT] = 16'h0100;
      setting_register[SETTING_PRESCALE] = 16'h00FF;
      for (int k = 0; k < SETTINGS; k++) begin
        setting_span_t span;
        span.value = setting_register[k];
        span.first_use = 0;
        span.last_use = SETTING_OPEN;
        span.settled = 0;
        span.first_tick = 0;
        setting_spans[k].push_back(span);
      end
      reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit) $display("ERROR cycle %0d: %s", now, text);
    endfunction

    // core reset: the parser's pull engine and the DMA are reset too
    function void reset();
      descriptors.delete();
      for (int p = 0; p < PORTS; p++) begin
        waiting[p].delete();
        pulls[p].delete();
      end
      payload_ready.delete();
      for (int q = 0; q < PARTITIONS; q++) begin
        for (int s = 0; s < SUBBANKS; s++) begin
          for (int e = 0; e < ENTRIES; e++) contexts[q][s][e] = null;
        end
        for (int p = 0; p < PAGES; p++) begin
          page_owner[q][p] = null;
          page_busy_until[q][p] = 0;
          page_unsent[q][p] = 0;
        end
        for (int t = 0; t < 1024; t++) used_history[q][t] = 0;
        expected[q].delete();
      end
      page_checks.delete();
      egress_expected.delete();
      unmatched.delete();
      unmatched_lane.delete();
      unmatched_since.delete();
      egress_active = 0;
      egress_bytes.delete();
      egress_datagram = null;
      count_accepted = 0;
      count_pulls = 0;
      count_completions = 0;
      count_exceptions = 0;
      count_merged_known = 0;
      count_merged_possible = 0;
      for (int s = 0; s < 16; s++) count_status[s] = 0;
      for (int q = 0; q < PARTITIONS; q++) for (int s = 0; s < SUBBANKS; s++) count_subbank[q][s] = 0;
      count_ok = 0;
      count_timeouts = 0;
      count_egress_packets = 0;
    endfunction

    // A write to TIMEOUT or PRESCALE, from the cycle it is raised. Until it settles the core may use the old value
    // or the new one.
    function void setting_write(int setting, logic [31:0] data, logic [3:0] strobe, longint cycle);
      logic [15:0] value;
      value = 16'(setting_register[setting]);
      if (strobe[0]) value[7:0] = data[7:0];
      if (strobe[1]) value[15:8] = data[15:8];
      setting_register[setting] = int'(value);
      setting_open(setting, cycle);
    endfunction

    function void setting_open(int setting, longint cycle);
      setting_span_t span;
      span.value = setting_register[setting];
      span.first_use = cycle;
      span.last_use = SETTING_OPEN;
      span.settled = SETTING_OPEN;
      span.first_tick = SETTING_OPEN;
      setting_spans[setting].push_back(span);
    endfunction

    // bvalid seen, or the AXI4-Lite reset ended: from four cycles later only the last value written applies
    function void setting_settle(int setting, longint cycle);
      int last;
      last = setting_spans[setting].size() - 1;
      for (int i = 0; i < last; i++) begin
        if (setting_spans[setting][i].last_use == SETTING_OPEN) setting_spans[setting][i].last_use = cycle + SETTING_DELAY;
      end
      if (setting_spans[setting][last].settled == SETTING_OPEN) begin
        setting_spans[setting][last].settled = cycle + SETTING_DELAY;
        setting_spans[setting][last].first_tick = cycle + SETTING_DELAY + FIRST_TICK_LIMIT;
      end
    endfunction

    // the AXI4-Lite reset returns both settings to their reset values
    function void settings_reset(longint cycle);
      setting_register[SETTING_TIMEOUT] = 16'h0100;
      setting_register[SETTING_PRESCALE] = 16'h00FF;
      for (int k = 0; k < SETTINGS; k++) setting_open(k, cycle);
    endfunction

    function void settings_reset_end(longint cycle);
      for (int k = 0; k < SETTINGS; k++) setting_settle(k, cycle);
    endfunction

    function int setting_least(int setting, longint first, longint last);
      int least;
      least = -1;
      foreach (setting_spans[setting][i]) begin
        setting_span_t span;
        span = setting_spans[setting][i];
        if (span.first_use <= last && span.last_use >= first && (least < 0 || span.value < least)) least = span.value;
      end
      return least;
    endfunction

    function int setting_most(int setting, longint first, longint last);
      int most;
      most = -1;
      foreach (setting_spans[setting][i]) begin
        setting_span_t span;
        span = setting_spans[setting][i];
        if (span.first_use <= last && span.last_use >= first && span.value > most) most = span.value;
      end
      return most;
    endfunction

    // cycles in (first, last] cut where the PRESCALE values that may apply change
    function void tick_pieces(longint first, longint last, bit with_first_ticks, ref longint cuts [$]);
      cuts.delete();
      cuts.push_back(first + 1);
      foreach (setting_spans[SETTING_PRESCALE][i]) begin
        setting_span_t span;
        span = setting_spans[SETTING_PRESCALE][i];
        if (span.first_use > first + 1 && span.first_use <= last) cuts.push_back(span.first_use);
        if (span.last_use != SETTING_OPEN && span.last_use + 1 > first + 1 && span.last_use + 1 <= last) cuts.push_back(span.last_use + 1);
        if (with_first_ticks && span.first_tick != SETTING_OPEN && span.first_tick + 1 > first + 1 && span.first_tick + 1 <= last)
          cuts.push_back(span.first_tick + 1);
      end
      cuts.push_back(last + 1);
      cuts.sort();
    endfunction

    // Ticks in (first, last] at most. In each piece the ticks are at least the smallest period apart, except the
    // first tick after each PRESCALE write, which may come at any time.
    function longint ticks_most(longint first, longint last);
      longint cuts [$];
      longint total;
      total = 0;
      if (last <= first) return 0;
      tick_pieces(first, last, 0, cuts);
      for (int c = 0; c + 1 < cuts.size(); c++) begin
        longint length;
        longint step;
        length = cuts[c + 1] - cuts[c];
        if (length <= 0) continue;
        step = 0;
        foreach (setting_spans[SETTING_PRESCALE][i]) begin
          setting_span_t span;
          span = setting_spans[SETTING_PRESCALE][i];
          if (span.first_use <= cuts[c] && span.last_use >= cuts[c] && (step == 0 || span.value + 1 < step)) step = span.value + 1;
        end
        if (step == 0) step = 1;
        total += (length - 1) / step + 1;
      end
      foreach (setting_spans[SETTING_PRESCALE][i]) begin
        if (i > 0 && setting_spans[SETTING_PRESCALE][i].first_use <= last && setting_spans[SETTING_PRESCALE][i].settled > first) total++;
      end
      return total;
    endfunction

    // Ticks in (first, last] at least. No tick is counted from a PRESCALE write until its first tick has come.
    function longint ticks_least(longint first, longint last);
      longint cuts [$];
      longint total;
      total = 0;
      if (last <= first) return 0;
      tick_pieces(first, last, 1, cuts);
      for (int c = 0; c + 1 < cuts.size(); c++) begin
        longint length;
        longint step;
        bit waiting;
        length = cuts[c + 1] - cuts[c];
        if (length <= 0) continue;
        step = 0;
        waiting = 0;
        foreach (setting_spans[SETTING_PRESCALE][i]) begin
          setting_span_t span;
          span = setting_spans[SETTING_PRESCALE][i];
          if (span.first_use <= cuts[c] && span.last_use >= cuts[c] && span.value + 1 > step) step = span.value + 1;
          if (i > 0 && span.first_use <= cuts[c] && span.first_tick >= cuts[c]) waiting = 1;
        end
        if (!waiting && step > 0) total += length / step;
      end
      return total;
    endfunction

    // A datagram opened after a PRESCALE write settled has aged, so the first tick after that write has come.
    function void tick_seen(longint opened);
      foreach (setting_spans[SETTING_PRESCALE][i]) begin
        if (i > 0 && setting_spans[SETTING_PRESCALE][i].settled <= opened && setting_spans[SETTING_PRESCALE][i].first_tick > now)
          setting_spans[SETTING_PRESCALE][i].first_tick = now;
      end
    endfunction

    // descriptor taken on a lane
    function frx_descriptor accept(int lane, desc_t desc, longint cycle, bit latency_check);
      frx_descriptor d;
      d = new();
      d.handle = int'(desc.handle);
      d.lane = lane;
      d.accepted = cycle;
      d.desc = desc;
      d.port = port_of(desc.key);
      d.partition = d.port / 2;
      d.subbank = d.port % 2;
      d.entry = entry_of(desc.key);
      d.latency_check = latency_check;
      if (descriptors.exists(d.handle)) fail($sformatf("bench reused handle %0d", d.handle));
      descriptors[d.handle] = d;
      waiting[d.port].push_back(d);
      count_accepted++;
      return d;
    endfunction

    function void observe_pull(int port, pull_t pull, longint cycle);
      frx_descriptor d;
      int handle;
      now = cycle;
      count_pulls++;
      handle = int'(pull.handle);
      if (!descriptors.exists(handle)) begin
        fail($sformatf("pull lane %0d: unexpected handle %0d", port, handle));
        return;
      end
      d = descriptors[handle];
      if (d.pulled) begin
        fail($sformatf("pull lane %0d: handle %0d pulled twice", port, handle));
        return;
      end
      if (d.port != port) fail($sformatf("pull for handle %0d on lane %0d, expected lane %0d", handle, port, d.port));

      // a lane keeps its own order on each port
      foreach (waiting[d.port][i]) begin
        frx_descriptor other;
        other = waiting[d.port][i];
        if (other == d) break;
        if (!other.pulled && other.lane == d.lane)
          fail($sformatf("pull lane %0d: handle %0d overtook handle %0d of input lane %0d", port, handle, other.handle, d.lane));
      end

      if (pull.partition != 2'(d.partition)) fail($sformatf("pull handle %0d: partition %0d, expected %0d", handle, pull.partition, d.partition));
      if (pull.offset != d.desc.offset || pull.length != d.desc.length)
        fail($sformatf("pull handle %0d: offset %0d length %0d, expected %0d %0d", handle, pull.offset, pull.length, d.desc.offset, d.desc.length));
      if (d.latency_check && cycle - d.accepted > LATENCY_LIMIT)
        fail($sformatf("pull handle %0d came %0d cycles after its descriptor, limit %0d", handle, cycle - d.accepted, LATENCY_LIMIT));

      d.pulled = 1;
      d.pull = pull;
      d.pull_cycle = cycle;
      pulls[port].push_back(d);
      process_port(port, 0);
    endfunction

    function bit partner_of(frx_descriptor first, frx_descriptor other);
      longint distance;
      if (other == first || other.processed) return 0;
      if (other.desc.key != first.desc.key || other.lane <= first.lane) return 0;
      distance = other.accepted - first.accepted;
      if (distance < 0) distance = -distance;
      return distance <= MERGE_SPAN;
    endfunction

    function void process_port(int port, bit flush);
      while (pulls[port].size() > 0) begin
        frx_descriptor first;
        frx_descriptor second;
        bit candidate;
        first = pulls[port][0];
        second = null;
        candidate = 0;
        foreach (waiting[port][i]) begin
          if (partner_of(first, waiting[port][i])) candidate = 1;
        end
        if (candidate) begin
          // A pair that no reading explains went as two requests, and the later one may have joined a third
          // descriptor, so the first is taken alone.
          if (pulls[port].size() >= 2) begin
            if (partner_of(first, pulls[port][1]) && (explained(first, pulls[port][1]) || !explained(first, null)))
              second = pulls[port][1];
          end else if (!flush && now - first.pull_cycle < DEFER_LIMIT) begin
            return;
          end
        end
        void'(pulls[port].pop_front());
        if (second != null) void'(pulls[port].pop_front());
        if (candidate) count_merged_possible++;
        process_request(first, second);
      end
    endfunction

    function context_view_t view_of(frx_datagram datagram);
      context_view_t view;
      view.live = 0;
      view.posted = 0;
      view.key = '0;
      view.received = 0;
      view.total = 0;
      view.strip = 0;
      view.strip_known = 0;
      view.windows = '0;
      view.highest_end = 0;
      view.generation = 0;
      if (datagram == null) return view;
      view.live = 1;
      view.posted = datagram.state == DATAGRAM_POSTED;
      view.key = datagram.key;
      view.received = datagram.received;
      view.total = datagram.total;
      view.strip = datagram.strip;
      view.strip_known = datagram.strip_known;
      view.windows = datagram.window_valid;
      view.highest_end = datagram.highest_end;
      view.generation = datagram.generation;
      return view;
    endfunction

    function context_view_t empty_view(context_view_t prior);
      context_view_t view;
      view = prior;
      view.live = 0;
      view.posted = 0;
      view.received = 0;
      view.total = 0;
      view.strip = 0;
      view.strip_known = 0;
      view.windows = '0;
      view.highest_end = 0;
      view.generation = prior.generation + 1;
      return view;
    endfunction

    // every outcome the specification allows for one fragment on one context
    function void evaluate(context_view_t view, desc_t desc, ref outcome_t results[$]);
      outcome_t result;
      context_view_t work;
      int start;
      int finish;
      bit existed;
      bit [3:0] touched;

      start = int'(desc.offset) * 8;
      finish = start + int'(desc.length);
      result.discard = 1;
      result.failed = 1;
      result.need = 0;
      result.aborted = 0;
      result.after = view;

      if (view.live && view.key != desc.key) begin
        result.status = STATUS_MISS_OCCUPIED;
        result.aborted = 0;
        results.push_back(result);
        return;
      end

      existed = view.live;
      work = view;
      if (!existed) begin
        work = empty_view(view);
        work.live = 1;
        work.key = desc.key;
      end
      // a posted datagram goes on whatever the fragment
      if (view.posted) begin
        result.aborted = 0;
        result.after = view;
      end else begin
        result.aborted = existed ? 1 : 0;
        result.after = empty_view(view);
      end

      if ((desc.length == 0 && desc.more) || (!desc.more && finish == 0)) begin
        result.status = STATUS_BAD_LENGTH;
        results.push_back(result);
        return;
      end

      if (finish > DATAGRAM_BYTES) begin
        result.status = STATUS_PAST_END;
        results.push_back(result);
        return;
      end

      if (work.total != 0) begin
        if (work.received + int'(desc.length) > work.total || (!desc.more && finish != work.total) || finish > work.total) begin
          result.status = STATUS_PAST_TOTAL;
          results.push_back(result);
          return;
        end
      end else if (work.received + int'(desc.length) > DATAGRAM_BYTES ||
                   (!desc.more && (work.received + int'(desc.length) > finish || work.highest_end > finish))) begin
        result.status = STATUS_PAST_TOTAL;
        results.push_back(result);
        return;
      end

      touched = windows_touched(start, int'(desc.length));
      result.need = count_ones(touched & ~work.windows);

      work.received = work.received + int'(desc.length);
      if (finish > work.highest_end) work.highest_end = finish;
      if (!desc.more) work.total = finish;
      if (desc.offset == 0) begin
        work.strip = int'(desc.strip);
        work.strip_known = 1;
      end
      work.windows = work.windows | touched;

      if (result.need > 0) begin
        outcome_t short_of_pages;
        short_of_pages = result;
        short_of_pages.status = STATUS_NO_PAGES;
        short_of_pages.aborted = existed && !view.posted ? 1 : 0;
        results.push_back(short_of_pages);
      end

      if (work.total != 0 && work.received == work.total && !view.posted) begin
        work.posted = 1;
        if (work.strip >= work.total) begin
          result.status = STATUS_BAD_LENGTH;
          result.aborted = 1;
          results.push_back(result);
          return;
        end
      end

      result.discard = 0;
      result.failed = 0;
      result.status = STATUS_OK;
      result.after = work;
      results.push_back(result);
    endfunction

    function bit near_done(frx_datagram datagram);
      if (datagram == null) return 0;
      if (datagram.state != DATAGRAM_POSTED || !datagram.resolved) return 0;
      if (!datagram.expects_egress) return 1;
      return datagram.egress_beats - datagram.egress_seen <= EGRESS_SLACK;
    endfunction

    function void enumerate(context_view_t view, bit free_view, frx_descriptor first, frx_descriptor second,
                            ref combination_t combinations[$]);
      outcome_t first_results[$];
      evaluate(view, first.desc, first_results);
      foreach (first_results[i]) begin
        outcome_t one;
        one = first_results[i];
        if (second == null) begin
          combination_t c;
          c.discard_first = one.discard;
          c.discard_second = 0;
          c.merged = 0;
          c.split = 0;
          c.free_view = free_view;
          c.completions = 0;
          if (one.failed) begin
            c.failure[0] = one;
            c.failure_fragment[0] = 0;
            c.completions = 1;
          end
          c.after = one.after;
          combinations.push_back(c);
        end else begin
          outcome_t second_results[$];
          evaluate(one.after, second.desc, second_results);

          // sent as two requests
          foreach (second_results[j]) begin
            combination_t c;
            outcome_t two;
            two = second_results[j];
            c.discard_first = one.discard;
            c.discard_second = two.discard;
            c.merged = 0;
            c.split = 1;
            c.middle = one.after;
            c.free_view = free_view;
            c.completions = 0;
            if (one.failed) begin
              c.failure[c.completions] = one;
              c.failure_fragment[c.completions] = 0;
              c.completions++;
            end
            if (two.failed) begin
              c.failure[c.completions] = two;
              c.failure_fragment[c.completions] = 1;
              c.completions++;
            end
            c.after = two.after;
            combinations.push_back(c);
          end

          // joined into one request, accepted or rejected whole
          if (one.failed) begin
            combination_t c;
            c.discard_first = 1;
            c.discard_second = 1;
            c.merged = 1;
            c.split = 0;
            c.free_view = free_view;
            c.completions = 1;
            c.failure[0] = one;
            c.failure_fragment[0] = 0;
            c.after = one.after;
            combinations.push_back(c);
          end else begin
            foreach (second_results[j]) begin
              combination_t c;
              outcome_t two;
              two = second_results[j];
              c.merged = 1;
              c.split = 0;
              c.free_view = free_view;
              if (two.failed) begin
                c.discard_first = 1;
                c.discard_second = 1;
                c.completions = 1;
                c.failure[0] = two;
                c.failure[0].need = two.need + one.need;
                c.failure_fragment[0] = 1;
                c.after = two.aborted == 0 ? view : empty_view(view);
              end else begin
                c.discard_first = 0;
                c.discard_second = 0;
                c.completions = 0;
                c.after = two.after;
              end
              combinations.push_back(c);
            end
          end
        end
      end
    endfunction

    function bit same_view(context_view_t a, context_view_t b);
      if (a.live != b.live) return 0;
      if (!a.live) return 1;
      return a.key == b.key && a.received == b.received && a.total == b.total && a.windows == b.windows &&
             a.posted == b.posted && a.generation == b.generation && a.strip == b.strip;
    endfunction

    function frx_expected failure_completion(outcome_t outcome, frx_descriptor d, bit merged, frx_datagram occupant);
      frx_expected e;
      e = new();
      e.value = '0;
      e.mask = '1;
      e.mask.reserved_high = '0;
      e.mask.reserved_low = '0;
      e.mask.received = '0;
      e.mask.total = '0;
      e.mask.occupant_older = '0;
      e.value.status = status_t'(outcome.status);
      e.value.aborted = outcome.aborted == 1;
      e.value.merged = merged;
      e.value.subbank = 1'(d.subbank);
      e.value.entry = 7'(d.entry);
      e.value.key = d.desc.key;
      e.value.offset = d.desc.offset;
      e.value.length = d.desc.length;
      e.value.more = d.desc.more;
      e.value.strip = d.desc.strip;
      e.since = now;
      if (outcome.status == STATUS_MISS_OCCUPIED && occupant != null) begin
        longint low;
        longint high;
        low = ticks_least(occupant.arrival_max, d.accepted);
        high = ticks_most(occupant.arrival_min, now);
        if (low > setting_most(SETTING_TIMEOUT, d.accepted, now) && high < 65536) begin
          e.value.occupant_older = 1;
          e.mask.occupant_older = 1;
        end else if (high <= setting_least(SETTING_TIMEOUT, d.accepted, now)) begin
          e.value.occupant_older = 0;
          e.mask.occupant_older = 1;
        end
      end
      return e;
    endfunction

    function void release_pages(frx_datagram datagram);
      if (datagram.pages_released) return;
      datagram.pages_released = 1;
      for (int w = 0; w < WINDOWS; w++) begin
        if (datagram.window_valid[w]) begin
          int p;
          p = datagram.page[w];
          if (page_owner[datagram.partition][p] == datagram) page_owner[datagram.partition][p] = null;
          page_busy_until[datagram.partition][p] = now + DRAIN_SLACK;
        end
      end
    endfunction

    function void detach(frx_datagram datagram);
      if (contexts[datagram.partition][datagram.subbank][datagram.entry] == datagram)
        contexts[datagram.partition][datagram.subbank][datagram.entry] = null;
    endfunction

    function void kill(frx_datagram datagram);
      if (datagram == null) return;
      datagram.state = DATAGRAM_DEAD;
      detach(datagram);
      release_pages(datagram);
    endfunction

    function void expect_posted_outcome(frx_datagram datagram);
      frx_expected e;
      if (datagram.resolved || datagram.state != DATAGRAM_POSTED || datagram.payload_pending > 0) return;
      datagram.resolved = 1;
      datagram.resolved_cycle = now;
      e = new();
      e.value = '0;
      e.mask = '0;
      e.mask.status = status_t'(4'hF);
      e.mask.aborted = 1;
      e.mask.subbank = 1;
      e.mask.entry = '1;
      e.mask.key = '1;
      e.mask.received = '1;
      e.mask.total = '1;
      e.value.subbank = 1'(datagram.subbank);
      e.value.entry = 7'(datagram.entry);
      e.value.key = datagram.key;
      e.value.received = 12'(datagram.received);
      e.value.total = 12'(datagram.total);
      if (datagram.strip_known) begin
        e.mask.strip = '1;
        e.value.strip = 6'(datagram.strip);
      end
      e.since = now;
      e.datagram = datagram;
      e.releases = 1;
      if (datagram.overlap) begin
        e.value.status = STATUS_OVERLAP;
        datagram.expects_egress = 0;
      end else begin
        e.value.status = STATUS_OK;
        datagram.expects_egress = 1;
        datagram.egress_beats = (datagram.total - datagram.strip + 63) / 64;
        egress_expected.push_back(datagram);
      end
      expected[datagram.partition].push_back(e);
    endfunction

    function void adopt_page(frx_descriptor d, frx_datagram datagram, int w, int p);
      frx_datagram owner;
      for (int v = 0; v < WINDOWS; v++) begin
        if (datagram.window_valid[v] && datagram.page[v] == p)
          fail($sformatf("handle %0d: page %0d given to windows %0d and %0d of one datagram", d.handle, p, v, w));
      end
      owner = page_owner[d.partition][p];
      if (owner != null && owner != datagram) begin
        if (near_done(owner)) begin
          detach(owner);
          release_pages(owner);
        end else begin
          fail($sformatf("handle %0d: partition %0d page %0d given to key %012h while datagram %0d (key %012h) holds it",
                         d.handle, d.partition, p, datagram.key, owner.id, owner.key));
        end
      end
      if (page_unsent[d.partition][p] > 0)
        fail($sformatf("handle %0d: partition %0d page %0d reused while %0d pulls into it have payload outstanding",
                       d.handle, d.partition, p, page_unsent[d.partition][p]));
      page_owner[d.partition][p] = datagram;
      datagram.window_valid[w] = 1;
      datagram.page[w] = p;
    endfunction

    function void check_pages(frx_descriptor d, frx_datagram datagram, bit [3:0] allowed);
      bit [3:0] touched;
      touched = windows_touched(int'(d.desc.offset) * 8, int'(d.desc.length));
      for (int w = 0; w < WINDOWS; w++) begin
        page_slot_t slot;
        slot = d.pull.pages[w];
        if (touched[w] && !slot.valid) fail($sformatf("handle %0d: window %0d has no page in its pull", d.handle, w));
        if (datagram.window_valid[w]) begin
          if (!slot.valid || int'(slot.page) != datagram.page[w])
            fail($sformatf("handle %0d: window %0d page map %0d/%0d, datagram holds page %0d", d.handle, w, slot.valid, slot.page, datagram.page[w]));
        end else if (slot.valid) begin
          if (!allowed[w])
            fail($sformatf("handle %0d (key %012h offset %0d length %0d): page in window %0d that no fragment of the request touches, datagram windows %04b",
                           d.handle, d.desc.key, d.desc.offset, d.desc.length, w, datagram.window_valid));
          adopt_page(d, datagram, w, int'(slot.page));
        end
      end
    endfunction

    function void start_payload(frx_descriptor d, frx_datagram datagram);
      bit [3:0] touched;
      d.datagram = datagram;
      if (d.desc.length == 0) return;
      touched = windows_touched(int'(d.desc.offset) * 8, int'(d.desc.length));
      datagram.payload_pending++;
      for (int w = 0; w < WINDOWS; w++) begin
        if (touched[w] && d.pull.pages[w].valid) page_unsent[d.partition][d.pull.pages[w].page]++;
      end
      payload_ready.push_back(d);
    endfunction

    // every reading of a request that agrees with the discard bits of its pulls
    function void readings(frx_descriptor first, frx_descriptor second, ref combination_t kept[$]);
      frx_datagram occupant;
      context_view_t view;
      combination_t combinations[$];
      occupant = contexts[first.partition][first.subbank][first.entry];
      view = view_of(occupant);
      enumerate(view, 0, first, second, combinations);

      // a posted occupant may already be released in the design
      if (near_done(occupant)) enumerate(empty_view(view), 1, first, second, combinations);

      foreach (combinations[i]) begin
        if (combinations[i].discard_first != first.pull.discard) continue;
        if (second != null && combinations[i].discard_second != second.pull.discard) continue;
        kept.push_back(combinations[i]);
      end
    endfunction

    function bit explained(frx_descriptor first, frx_descriptor second);
      combination_t kept[$];
      readings(first, second, kept);
      return kept.size() > 0;
    endfunction

    function void process_request(frx_descriptor first, frx_descriptor second);
      frx_datagram occupant;
      context_view_t view;
      combination_t kept[$];
      combination_t chosen;
      frx_datagram datagram;
      bit [3:0] allowed;

      first.processed = 1;
      if (second != null) second.processed = 1;
      foreach (waiting[first.port][i]) begin
        if (waiting[first.port][i] == first) begin
          waiting[first.port].delete(i);
          break;
        end
      end
      if (second != null) begin
        foreach (waiting[second.port][i]) begin
          if (waiting[second.port][i] == second) begin
            waiting[second.port].delete(i);
            break;
          end
        end
      end

      occupant = contexts[first.partition][first.subbank][first.entry];
      view = view_of(occupant);
      readings(first, second, kept);

      if (kept.size() == 0) begin
        fail($sformatf("pull handle %0d%s key %012h off %0d len %0d more %0d: discard %0d%s not allowed (context live %0d rx %0d total %0d)",
                       first.handle, second != null ? $sformatf(" with handle %0d", second.handle) : "",
                       first.desc.key, first.desc.offset, first.desc.length, first.desc.more, first.pull.discard,
                       second != null ? $sformatf("/%0d", second.pull.discard) : "", view.live, view.received, view.total));
        if (first.pull.discard) begin
          kill(occupant);
          return;
        end
        if (occupant == null || occupant.key != first.desc.key) return;
        first.datagram = occupant;
        return;
      end

      chosen = kept[0];
      foreach (kept[i]) begin
        if (!kept[i].free_view && chosen.free_view) chosen = kept[i];
      end
      foreach (kept[i]) begin
        if (kept[i].free_view == chosen.free_view && (!same_view(kept[i].after, chosen.after) ||
            (kept[i].split && chosen.split && !same_view(kept[i].middle, chosen.middle))))
          fail($sformatf("bench cannot tell the state of key %012h after handle %0d", first.desc.key, first.handle));
      end

      // merged requests, for the MERGED counter
      if (second != null) begin
        bit any_merged;
        bit any_single;
        any_merged = 0;
        any_single = 0;
        foreach (kept[i]) begin
          if (kept[i].merged) any_merged = 1;
          else any_single = 1;
        end
        if (any_merged && !any_single) count_merged_known++;
      end

      // completions, as alternatives when more than one reading fits
      begin
        int group;
        bit differ;
        differ = 0;
        foreach (kept[i]) begin
          if (kept[i].completions != kept[0].completions || kept[i].merged != kept[0].merged ||
              kept[i].free_view != kept[0].free_view) differ = 1;
          for (int k = 0; k < kept[i].completions && k < kept[0].completions; k++) begin
            if (kept[i].failure[k].status != kept[0].failure[k].status ||
                kept[i].failure_fragment[k] != kept[0].failure_fragment[k]) differ = 1;
          end
        end
        group = 0;
        if (differ) begin
          next_group++;
          group = next_group;
        end
        foreach (kept[i]) begin
          if (!differ && i > 0) break;
          for (int k = 0; k < kept[i].completions; k++) begin
            frx_expected e;
            frx_descriptor d;
            d = kept[i].failure_fragment[k] == 0 ? first : second;
            e = failure_completion(kept[i].failure[k], d, kept[i].merged, kept[i].free_view ? null : occupant);
            e.group = group;
            e.alternative = i;
            expected[first.partition].push_back(e);
            if (kept[i].failure[k].status == STATUS_NO_PAGES) begin
              page_check_t check;
              check.partition = first.partition;
              check.need = kept[i].failure[k].need;
              check.cycle = now;
              check.handle = d.handle;
              if (!differ) page_checks.push_back(check);
            end
          end
        end
      end

      // new state of the entry
      if (chosen.free_view && occupant != null) begin
        detach(occupant);
        release_pages(occupant);
        occupant = null;
        view = empty_view(view);
      end

      // a request may have been joined with any same-key descriptor still waiting
      allowed = windows_touched(int'(first.desc.offset) * 8, int'(first.desc.length));
      if (second != null) allowed = allowed | windows_touched(int'(second.desc.offset) * 8, int'(second.desc.length));
      foreach (waiting[first.port][i]) begin
        frx_descriptor other;
        other = waiting[first.port][i];
        if (other.desc.key == first.desc.key) allowed = allowed | windows_touched(int'(other.desc.offset) * 8, int'(other.desc.length));
      end

      // Two requests change the entry one after the other. A fragment accepted by the first keeps its pull and
      // its pages even when the second aborts the datagram, and its payload must still be sent.
      if (chosen.split) begin
        datagram = enter_view(occupant, view, chosen.middle, first);
        if (!chosen.discard_first) join_fragment(first, datagram, allowed);
        post_if_complete(datagram, chosen.middle);
        datagram = enter_view(datagram, chosen.middle, chosen.after, second);
        if (!chosen.discard_second) join_fragment(second, datagram, allowed);
        post_if_complete(datagram, chosen.after);
      end else begin
        datagram = enter_view(occupant, view, chosen.after, first);
        if (!chosen.discard_first) join_fragment(first, datagram, allowed);
        if (second != null && !chosen.discard_second) join_fragment(second, datagram, allowed);
        post_if_complete(datagram, chosen.after);
      end
      if (chosen.discard_first) first.datagram = datagram;
    endfunction

    // the datagram that holds the entry after a step from one view to the next, or null when the entry is left free
    function frx_datagram enter_view(frx_datagram occupant, context_view_t prior, context_view_t reached, frx_descriptor d);
      frx_datagram datagram;
      if (!reached.live) begin
        if (occupant != null) kill(occupant);
        return null;
      end

      datagram = occupant;
      if (datagram == null || reached.generation != prior.generation || datagram.key != reached.key) begin
        if (occupant != null) kill(occupant);
        datagram = new();
        next_datagram++;
        datagrams_started++;
        datagram.id = next_datagram;
        datagram.key = reached.key;
        datagram.partition = d.partition;
        datagram.subbank = d.subbank;
        datagram.entry = d.entry;
        datagram.state = DATAGRAM_OPEN;
        datagram.arrival_min = d.accepted;
        datagram.arrival_max = now;
        datagram.written = '0;
        datagram.window_valid = '0;
        contexts[d.partition][d.subbank][d.entry] = datagram;
      end
      datagram.generation = reached.generation;
      datagram.received = reached.received;
      datagram.total = reached.total;
      datagram.strip = reached.strip;
      datagram.strip_known = reached.strip_known;
      datagram.highest_end = reached.highest_end;
      return datagram;
    endfunction

    function void join_fragment(frx_descriptor d, frx_datagram datagram, bit [3:0] allowed);
      check_pages(d, datagram, allowed);
      start_payload(d, datagram);
    endfunction

    function void post_if_complete(frx_datagram datagram, context_view_t reached);
      if (datagram == null || !reached.posted || datagram.state != DATAGRAM_OPEN) return;
      datagram.state = DATAGRAM_POSTED;
      expect_posted_outcome(datagram);
    endfunction

    function frx_descriptor take_payload();
      if (payload_ready.size() == 0) return null;
      return payload_ready.pop_front();
    endfunction

    // one payload beat handed to the design
    function void beat_sent(frx_descriptor d, int beat, bit last, longint cycle);
      frx_datagram datagram;
      int start;
      int finish;
      bit overlap;
      bit [3:0] touched;
      now = cycle;
      datagram = d.datagram;
      start = int'(d.desc.offset) * 8 + 64 * beat;
      finish = int'(d.desc.offset) * 8 + int'(d.desc.length);
      if (finish > start + 64) finish = start + 64;
      overlap = 0;
      for (int word = start / 8; word <= (finish - 1) / 8 && word < 256; word++) begin
        if (datagram.written[word]) overlap = 1;
        datagram.written[word] = 1;
      end
      touched = windows_touched(start, finish - start);
      for (int w = 0; w < WINDOWS; w++) begin
        if (touched[w] && d.pull.pages[w].valid) page_busy_until[d.partition][d.pull.pages[w].page] = now + DRAIN_SLACK;
      end

      if (overlap && datagram.state == DATAGRAM_OPEN) begin
        frx_expected e;
        e = new();
        e.value = '0;
        e.mask = '0;
        e.mask.status = status_t'(4'hF);
        e.mask.aborted = 1;
        e.mask.subbank = 1;
        e.mask.entry = '1;
        e.mask.key = '1;
        e.value.status = STATUS_OVERLAP;
        e.value.aborted = 1;
        e.value.subbank = 1'(datagram.subbank);
        e.value.entry = 7'(datagram.entry);
        e.value.key = datagram.key;
        e.since = now;
        expected[datagram.partition].push_back(e);
        kill(datagram);
      end else if (overlap && datagram.state == DATAGRAM_POSTED) begin
        if (datagram.resolved) fail($sformatf("bench sent an overlapping beat for handle %0d after its datagram was resolved", d.handle));
        datagram.overlap = 1;
      end

      if (last) begin
        touched = windows_touched(int'(d.desc.offset) * 8, int'(d.desc.length));
        for (int w = 0; w < WINDOWS; w++) begin
          if (touched[w] && d.pull.pages[w].valid) page_unsent[d.partition][d.pull.pages[w].page]--;
        end
        datagram.payload_pending--;
        if (datagram.state == DATAGRAM_POSTED) expect_posted_outcome(datagram);
      end
    endfunction

    function frx_datagram egress_match(int partition, int tag);
      foreach (egress_expected[i]) begin
        frx_datagram datagram;
        datagram = egress_expected[i];
        if (datagram.partition == partition && {datagram.subbank[0], 7'(datagram.entry)} == 8'(tag)) return datagram;
      end
      return null;
    endfunction

    function void egress_beat(logic [511:0] data, logic [63:0] keep, bit last, logic [9:0] user, longint cycle);
      int count;
      now = cycle;
      if (!egress_active) begin
        egress_active = 1;
        egress_user = user;
        egress_bytes.delete();
        egress_datagram = egress_match(int'(user[9:8]), int'(user[7:0]));
        if (egress_datagram == null)
          fail($sformatf("egress packet for partition %0d tag %02h that no datagram expects", user[9:8], user[7:0]));
      end else if (user != egress_user) begin
        fail($sformatf("egress tuser changed from %03h to %03h inside a packet", egress_user, user));
      end

      count = 0;
      while (count < 64 && keep[count]) count++;
      for (int j = count; j < 64; j++) begin
        if (keep[j]) begin
          fail($sformatf("egress tkeep %016h is not contiguous from byte 0", keep));
          break;
        end
      end
      if (!last && count != 64) fail($sformatf("egress tkeep %016h on a beat that is not the last", keep));
      if (count == 0) fail("egress beat with no byte kept");
      for (int j = 0; j < count; j++) egress_bytes.push_back(data[8 * j +: 8]);
      if (egress_datagram != null) egress_datagram.egress_seen++;

      if (last) begin
        egress_active = 0;
        count_egress_packets++;
        if (egress_datagram != null) begin
          frx_datagram datagram;
          int length;
          int wrong;
          datagram = egress_datagram;
          length = datagram.total - datagram.strip;
          if (egress_bytes.size() != length)
            fail($sformatf("egress key %012h: %0d bytes, expected %0d (total %0d strip %0d)", datagram.key, egress_bytes.size(), length, datagram.total, datagram.strip));
          wrong = 0;
          for (int j = 0; j < egress_bytes.size() && j < length; j++) begin
            if (egress_bytes[j] != payload_byte(datagram.key, datagram.strip + j)) begin
              if (wrong == 0) fail($sformatf("egress key %012h: byte %0d is %02h, expected %02h", datagram.key, datagram.strip + j, egress_bytes[j], payload_byte(datagram.key, datagram.strip + j)));
              wrong++;
            end
          end
          foreach (egress_expected[i]) begin
            if (egress_expected[i] == datagram) begin
              egress_expected.delete(i);
              break;
            end
          end
        end
        egress_datagram = null;
      end
    endfunction

    function bit try_completion(int lane, cpl_t value);
      int found;
      found = -1;
      foreach (expected[lane][i]) begin
        frx_expected e;
        e = expected[lane][i];
        if (((value ^ e.value) & e.mask) == '0) begin
          if (found < 0 || (expected[lane][found].group != 0 && e.group == 0)) found = i;
        end
      end
      if (found >= 0) begin
        frx_expected e;
        e = expected[lane][found];
        expected[lane].delete(found);
        if (e.group != 0) begin
          for (int i = expected[lane].size() - 1; i >= 0; i--) begin
            if (expected[lane][i].group == e.group && expected[lane][i].alternative != e.alternative) expected[lane].delete(i);
          end
        end
        if (e.releases && e.datagram != null) begin
          e.datagram.state = DATAGRAM_DONE;
          detach(e.datagram);
          release_pages(e.datagram);
        end
        return 1;
      end

      // the sweep may abort an open datagram once it is old enough
      if (value.status == STATUS_TIMEOUT) begin
        frx_datagram datagram;
        datagram = contexts[lane][value.subbank][value.entry];
        if (datagram != null && datagram.state == DATAGRAM_OPEN && datagram.key == value.key) begin
          longint oldest;
          int limit;
          oldest = ticks_most(datagram.arrival_min, now);
          limit = setting_least(SETTING_TIMEOUT, datagram.arrival_min, now);
          if (oldest <= limit)
            fail($sformatf("TIMEOUT for key %012h after at most %0d ticks, timeout at least %0d", value.key, oldest, limit));
          tick_seen(datagram.arrival_min);
          if (value.aborted != 1 || value.received != 12'(datagram.received) || value.total != 12'(datagram.total) ||
              value.offset != 0 || value.length != 0 || value.more != 0 || (datagram.strip_known && value.strip != 6'(datagram.strip)))
            fail($sformatf("TIMEOUT completion %s, datagram rx %0d total %0d strip %0d", cpl_text(value), datagram.received, datagram.total, datagram.strip));
          count_timeouts++;
          kill(datagram);
          return 1;
        end
      end
      return 0;
    endfunction

    // a completion that differs only in its flags is reported and consumed, so that one fault is reported once
    function bit try_relaxed(int lane, cpl_t value);
      foreach (expected[lane][i]) begin
        frx_expected e;
        cpl_t mask;
        e = expected[lane][i];
        mask = e.mask;
        mask.aborted = 0;
        mask.merged = 0;
        mask.occupant_older = 0;
        if (((value ^ e.value) & mask) == '0) begin
          fail($sformatf("completion on lane %0d has wrong flags: %s, expected %s", lane, cpl_text(value), cpl_text(e.value)));
          e.mask = mask;
          e.value = value;
          return try_completion(lane, value);
        end
      end
      return 0;
    endfunction

    function void observe_completion(int lane, cpl_t value, longint cycle);
      now = cycle;
      count_completions++;
      if (value.status != STATUS_OK) count_exceptions++;
      count_status[value.status]++;
      count_subbank[lane][value.subbank]++;
      if (value.status == STATUS_OK) count_ok++;
      if (!try_completion(lane, value)) begin
        unmatched.push_back(value);
        unmatched_lane.push_back(lane);
        unmatched_since.push_back(cycle);
      end
    endfunction

    function int pages_held(int partition);
      int count;
      count = 0;
      for (int p = 0; p < PAGES; p++) begin
        if (page_owner[partition][p] != null) count++;
      end
      return count;
    endfunction

    function int pages_maybe_used(int partition);
      int count;
      count = 0;
      for (int p = 0; p < PAGES; p++) begin
        if (page_owner[partition][p] != null || page_busy_until[partition][p] > now || page_unsent[partition][p] > 0) count++;
      end
      return count;
    endfunction

    function void tick(longint cycle);
      now = cycle;
      for (int p = 0; p < PORTS; p++) process_port(p, 0);

      for (int i = unmatched.size() - 1; i >= 0; i--) begin
        if (try_completion(unmatched_lane[i], unmatched[i])) begin
          unmatched.delete(i);
          unmatched_lane.delete(i);
          unmatched_since.delete(i);
        end else if (cycle - unmatched_since[i] > RELAXED_AFTER && try_relaxed(unmatched_lane[i], unmatched[i])) begin
          unmatched.delete(i);
          unmatched_lane.delete(i);
          unmatched_since.delete(i);
        end else if (cycle - unmatched_since[i] > UNMATCHED_LIMIT) begin
          fail($sformatf("completion on lane %0d matches nothing: %s", unmatched_lane[i], cpl_text(unmatched[i])));
          unmatched.delete(i);
          unmatched_lane.delete(i);
          unmatched_since.delete(i);
        end
      end

      for (int q = 0; q < PARTITIONS; q++) used_history[q][cycle % 1024] = byte'(pages_maybe_used(q));

      // NO_PAGES needs a moment near its request with too few pages free
      while (page_checks.size() > 0 && cycle - page_checks[0].cycle >= 128) begin
        page_check_t check;
        int most;
        check = page_checks.pop_front();
        most = 0;
        for (longint t = check.cycle - 384; t <= check.cycle + 128; t++) begin
          if (t >= 0 && used_history[check.partition][t % 1024] > most) most = used_history[check.partition][t % 1024];
        end
        if (most + check.need <= PAGES)
          fail($sformatf("NO_PAGES for handle %0d in partition %0d, needing %0d pages with at most %0d in use", check.handle, check.partition, check.need, most));
      end
    endfunction

    function void flush();
      for (int p = 0; p < PORTS; p++) process_port(p, 1);
    endfunction

    function int outstanding();
      int count;
      count = payload_ready.size() + egress_expected.size() + unmatched.size();
      for (int p = 0; p < PORTS; p++) count += waiting[p].size() + pulls[p].size();
      for (int q = 0; q < PARTITIONS; q++) count += expected[q].size();
      for (int q = 0; q < PARTITIONS; q++) begin
        for (int p = 0; p < PAGES; p++) count += page_unsent[q][p];
      end
      return count;
    endfunction

    function void report_outstanding();
      for (int p = 0; p < PORTS; p++) begin
        foreach (waiting[p][i]) begin
          frx_descriptor d;
          d = waiting[p][i];
          fail($sformatf("handle %0d (lane %0d key %012h off %0d len %0d) accepted at cycle %0d, %s", d.handle, d.lane, d.desc.key, d.desc.offset, d.desc.length, d.accepted, d.pulled ? "pull not yet judged" : "never pulled"));
        end
      end
      for (int q = 0; q < PARTITIONS; q++) begin
        foreach (expected[q][i]) fail($sformatf("completion on lane %0d never came (since cycle %0d): %s", q, expected[q][i].since, cpl_text(expected[q][i].value)));
      end
      foreach (egress_expected[i])
        fail($sformatf("egress of key %012h (partition %0d tag %0d%0d) never came", egress_expected[i].key, egress_expected[i].partition, egress_expected[i].subbank, egress_expected[i].entry));
      foreach (unmatched[i]) fail($sformatf("completion on lane %0d matches nothing: %s", unmatched_lane[i], cpl_text(unmatched[i])));
      if (egress_active) fail("egress packet left open at the end of the run");
    endfunction
  endclass

endpackage
