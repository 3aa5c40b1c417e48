package frx_stimulus_pkg;

  import frx_pkg::*;
  import frx_model_pkg::*;

  typedef struct {
    logic [7:0]  offset;
    logic [10:0] length;
    logic        more;
    logic [5:0]  strip;
  } fragment_t;

  class frx_plan;
    logic [47:0]  key;
    int           port;
    int           entry;
    int           total;
    int           strip;
    int           windows;
    fragment_t    fragments [$];
    int           handles [$];
    int           next;
    bit           abandoned;
    bit           gated;
    bit           collider;
    bit           finished;
    longint       finished_cycle;
    longint       created;
  endclass

  function automatic fragment_t fragment(int offset_bytes, int length, bit more, int strip);
    fragment_t f;
    f.offset = 8'(offset_bytes / 8);
    f.length = 11'(length);
    f.more = more;
    f.strip = 6'(strip);
    return f;
  endfunction

  function automatic int windows_of(int total);
    return count_ones(windows_touched(0, total));
  endfunction

  // split a datagram into IP-like fragments: every one but the last is a multiple of 8 bytes
  function automatic void split(frx_random random, frx_plan plan, int pieces, bit shuffle);
    int cuts [$];
    int limit;
    plan.fragments.delete();
    limit = (plan.total - 1) / 8;
    if (pieces > limit + 1) pieces = limit + 1;
    if (plan.total >= 2048 && pieces < 2) pieces = 2;
    while (cuts.size() < pieces - 1) begin
      int cut;
      bit seen;
      cut = 8 * random.range(1, limit);
      seen = 0;
      foreach (cuts[i]) if (cuts[i] == cut) seen = 1;
      if (!seen) cuts.push_back(cut);
    end
    cuts.sort();
    cuts.push_front(0);
    cuts.push_back(plan.total);
    for (int i = 0; i + 1 < cuts.size(); i++) begin
      int strip;
      strip = cuts[i] == 0 ? plan.strip : random.below(64);
      plan.fragments.push_back(fragment(cuts[i], cuts[i + 1] - cuts[i], i + 2 < cuts.size(), strip));
    end
    if (shuffle) begin
      for (int i = plan.fragments.size() - 1; i > 0; i--) begin
        int j;
        fragment_t swap;
        j = random.below(i + 1);
        swap = plan.fragments[i];
        plan.fragments[i] = plan.fragments[j];
        plan.fragments[j] = swap;
      end
    end
  endfunction

  function automatic frx_plan make_plan(frx_random random, int port, int entry, int salt, int total, int strip, int pieces, bit shuffle);
    frx_plan plan;
    plan = new();
    plan.port = port;
    plan.entry = entry;
    plan.key = make_key(port, entry, salt);
    plan.total = total;
    plan.strip = strip;
    plan.windows = windows_of(total);
    split(random, plan, pieces, shuffle);
    return plan;
  endfunction

endpackage
