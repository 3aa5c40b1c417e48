--- a/tb/frx_model_pkg.sv
+++ b/tb/frx_model_pkg.sv
@@ -19,6 +19,9 @@
   // beats that can sit between the last row read and the egress port
   localparam int EGRESS_SLACK = 8;
 
+  // a descriptor accepted in cycle 0 makes its age compare in cycle 8 at the earliest
+  localparam int COMPARE_LATENCY = 8;
+
   // TIMEOUT and PRESCALE, as the core sees them
   localparam int SETTING_TIMEOUT = 0;
   localparam int SETTING_PRESCALE = 1;
@@ -191,6 +194,9 @@
     longint        since;
     frx_datagram   datagram;
     bit            releases;
+    longint        rank;
+    bit            ordered;
+    bit            reclaim;
   endclass
 
   typedef struct {
@@ -206,12 +212,23 @@
     int          generation;
   } context_view_t;
 
+  // How a request that misses on an OPEN occupant would fare on a FREE entry: it may pass, fail on pages alone
+  // (needing free_need pages) or fail a check that pages do not decide.
+  typedef struct {
+    bit          passes;
+    bit          fails;
+    int          need;
+  } free_fate_t;
+
   typedef struct {
     bit          discard;
     bit          failed;
     int          status;
     int          aborted;
     int          need;
+    bit          reclaim;
+    bit          miss_open;
+    free_fate_t  fate;
     context_view_t after;
   } outcome_t;
 
@@ -224,12 +241,16 @@
     outcome_t    failure [2];
     int          failure_fragment [2];
     bit          split;
+    bit          reclaim [2];
+    bit          miss_open [2];
+    free_fate_t  fate [2];
     context_view_t middle;
     context_view_t after;
   } combination_t;
 
   typedef struct {
     int     partition;
+    int     subbank;
     int     need;
     longint cycle;
     int     handle;
@@ -263,7 +284,14 @@
     longint            page_busy_until [PARTITIONS][PAGES];
     int                page_unsent [PARTITIONS][PAGES];
     byte unsigned      used_history [PARTITIONS][1024];
+    byte unsigned      claim_history [PARTITIONS][1024];
     page_check_t       page_checks [$];
+    int                older_hint [int];
+    bit [PAGES-1:0]    reclaimed_pages;
+    string             age_note;
+    longint            next_rank;
+    longint            count_reclaims;
+    longint            count_reclaim_races;
 
     frx_expected       expected [PARTITIONS][$];
     frx_datagram       egress_expected [$];
@@ -332,9 +360,11 @@
           page_unsent[q][p] = 0;
         end
         for (int t = 0; t < 1024; t++) used_history[q][t] = 0;
+        for (int t = 0; t < 1024; t++) claim_history[q][t] = 0;
         expected[q].delete();
       end
       page_checks.delete();
+      older_hint.delete();
       egress_expected.delete();
       unmatched.delete();
       unmatched_lane.delete();
@@ -353,6 +383,8 @@
       count_ok = 0;
       count_timeouts = 0;
       count_egress_packets = 0;
+      count_reclaims = 0;
+      count_reclaim_races = 0;
     endfunction
 
     // A write to TIMEOUT or PRESCALE, from the cycle it is raised. Until it settles the core may use the old value
@@ -652,11 +684,30 @@
       result.failed = 1;
       result.need = 0;
       result.aborted = 0;
+      result.reclaim = 0;
+      result.miss_open = 0;
+      result.fate = '{0, 0, 0};
       result.after = view;
 
+      // An OPEN occupant older than TIMEOUT is reclaimed by a request that would pass on a FREE entry, so every
+      // passing outcome there is also a reading of the miss. Whether the occupant is old is judged later.
       if (view.live && view.key != desc.key) begin
         result.status = STATUS_MISS_OCCUPIED;
         result.aborted = 0;
+        if (!view.posted) begin
+          outcome_t free_results[$];
+          evaluate(empty_view(view), desc, free_results);
+          result.miss_open = 1;
+          foreach (free_results[i]) begin
+            if (!free_results[i].failed) begin
+              outcome_t taken;
+              taken = free_results[i];
+              taken.reclaim = 1;
+              results.push_back(taken);
+            end
+            fate_add(result.fate, free_results[i]);
+          end
+        end
         results.push_back(result);
         return;
       end
@@ -739,6 +790,36 @@
       results.push_back(result);
     endfunction
 
+    function void fate_add(ref free_fate_t fate, input outcome_t outcome);
+      if (!outcome.failed) fate.passes = 1;
+      else if (outcome.status == STATUS_NO_PAGES) begin
+        if (outcome.need > fate.need) fate.need = outcome.need;
+      end else fate.fails = 1;
+    endfunction
+
+    // a merged request that misses on an OPEN occupant, tried whole on a FREE entry
+    function free_fate_t pair_fate(context_view_t view, desc_t first, desc_t second);
+      free_fate_t fate;
+      outcome_t first_results[$];
+      fate = '{0, 0, 0};
+      evaluate(empty_view(view), first, first_results);
+      foreach (first_results[i]) begin
+        outcome_t second_results[$];
+        if (first_results[i].failed) begin
+          fate_add(fate, first_results[i]);
+          continue;
+        end
+        evaluate(first_results[i].after, second, second_results);
+        foreach (second_results[j]) begin
+          outcome_t both;
+          both = second_results[j];
+          both.need = both.need + first_results[i].need;
+          fate_add(fate, both);
+        end
+      end
+      return fate;
+    endfunction
+
     function bit near_done(frx_datagram datagram);
       if (datagram == null) return 0;
       if (datagram.state != DATAGRAM_POSTED || !datagram.resolved) return 0;
@@ -755,12 +836,9 @@
         one = first_results[i];
         if (second == null) begin
           combination_t c;
+          c = new_combination(free_view, 0, 0);
           c.discard_first = one.discard;
-          c.discard_second = 0;
-          c.merged = 0;
-          c.split = 0;
-          c.free_view = free_view;
-          c.completions = 0;
+          step_of(c, 0, one);
           if (one.failed) begin
             c.failure[0] = one;
             c.failure_fragment[0] = 0;
@@ -777,13 +855,12 @@
             combination_t c;
             outcome_t two;
             two = second_results[j];
+            c = new_combination(free_view, 0, 1);
             c.discard_first = one.discard;
             c.discard_second = two.discard;
-            c.merged = 0;
-            c.split = 1;
             c.middle = one.after;
-            c.free_view = free_view;
-            c.completions = 0;
+            step_of(c, 0, one);
+            step_of(c, 1, two);
             if (one.failed) begin
               c.failure[c.completions] = one;
               c.failure_fragment[c.completions] = 0;
@@ -801,11 +878,11 @@
           // joined into one request, accepted or rejected whole
           if (one.failed) begin
             combination_t c;
+            c = new_combination(free_view, 1, 0);
             c.discard_first = 1;
             c.discard_second = 1;
-            c.merged = 1;
-            c.split = 0;
-            c.free_view = free_view;
+            step_of(c, 0, one);
+            if (one.miss_open) c.fate[0] = pair_fate(view, first.desc, second.desc);
             c.completions = 1;
             c.failure[0] = one;
             c.failure_fragment[0] = 0;
@@ -816,9 +893,11 @@
               combination_t c;
               outcome_t two;
               two = second_results[j];
-              c.merged = 1;
-              c.split = 0;
-              c.free_view = free_view;
+
+              // a reclaim whose second fragment fails is the miss itself, read above
+              if (one.reclaim && two.failed) continue;
+              c = new_combination(free_view, 1, 0);
+              step_of(c, 0, one);
               if (two.failed) begin
                 c.discard_first = 1;
                 c.discard_second = 1;
@@ -840,6 +919,28 @@
       end
     endfunction
 
+    function combination_t new_combination(bit free_view, bit merged, bit split);
+      combination_t c;
+      c.discard_first = 0;
+      c.discard_second = 0;
+      c.merged = merged;
+      c.split = split;
+      c.free_view = free_view;
+      c.completions = 0;
+      for (int k = 0; k < 2; k++) begin
+        c.reclaim[k] = 0;
+        c.miss_open[k] = 0;
+        c.fate[k] = '{0, 0, 0};
+      end
+      return c;
+    endfunction
+
+    function void step_of(ref combination_t c, input int step, input outcome_t outcome);
+      c.reclaim[step] = outcome.reclaim;
+      c.miss_open[step] = outcome.miss_open;
+      c.fate[step] = outcome.fate;
+    endfunction
+
     function bit same_view(context_view_t a, context_view_t b);
       if (a.live != b.live) return 0;
       if (!a.live) return 1;
@@ -881,6 +982,10 @@
           e.mask.occupant_older = 1;
         end
       end
+      if (outcome.status == STATUS_MISS_OCCUPIED && older_hint.exists(d.handle)) begin
+        e.value.occupant_older = 1'(older_hint[d.handle]);
+        e.mask.occupant_older = 1;
+      end
       return e;
     endfunction
 
@@ -945,7 +1050,7 @@
         datagram.egress_beats = (datagram.total - datagram.strip + 63) / 64;
         egress_expected.push_back(datagram);
       end
-      expected[datagram.partition].push_back(e);
+      queue_expected(datagram.partition, e);
     endfunction
 
     function void adopt_page(frx_descriptor d, frx_datagram datagram, int w, int p);
@@ -967,6 +1072,9 @@
       if (page_unsent[d.partition][p] > 0)
         fail($sformatf("handle %0d: partition %0d page %0d reused while %0d pulls into it have payload outstanding",
                        d.handle, d.partition, p, page_unsent[d.partition][p]));
+      if (reclaimed_pages[p])
+        fail($sformatf("handle %0d: partition %0d page %0d of the reclaimed occupant given to the datagram that replaced it",
+                       d.handle, d.partition, p));
       page_owner[d.partition][p] = datagram;
       datagram.window_valid[w] = 1;
       datagram.page[w] = p;
@@ -1015,9 +1123,32 @@
       // a posted occupant may already be released in the design
       if (near_done(occupant)) enumerate(empty_view(view), 1, first, second, combinations);
 
+      age_note = "";
       foreach (combinations[i]) begin
+        bit aged_out;
         if (combinations[i].discard_first != first.pull.discard) continue;
         if (second != null && combinations[i].discard_second != second.pull.discard) continue;
+
+        // a reclaim needs an occupant older than TIMEOUT, and a request that surely passes on a FREE entry misses
+        // only on a young one
+        aged_out = 0;
+        if (!combinations[i].free_view && occupant != null) begin
+          for (int k = 0; k < 2; k++) begin
+            frx_descriptor d;
+            d = k == 0 ? first : second;
+            if (d == null) continue;
+            if (combinations[i].reclaim[k] && !may_be_older(occupant, d)) begin
+              aged_out = 1;
+              age_note = $sformatf(", a reclaim by handle %0d of an occupant (key %012h) not older than TIMEOUT", d.handle, occupant.key);
+            end
+            if (combinations[i].miss_open[k] && !combinations[i].fate[k].fails && combinations[i].fate[k].need == 0 &&
+                !may_be_young(occupant, d)) begin
+              aged_out = 1;
+              age_note = $sformatf(", a miss by handle %0d that leaves an occupant (key %012h) older than TIMEOUT in place", d.handle, occupant.key);
+            end
+          end
+        end
+        if (aged_out) continue;
         kept.push_back(combinations[i]);
       end
     endfunction
@@ -1058,10 +1189,10 @@
       readings(first, second, kept);
 
       if (kept.size() == 0) begin
-        fail($sformatf("pull handle %0d%s key %012h off %0d len %0d more %0d: discard %0d%s not allowed (context live %0d rx %0d total %0d)",
+        fail($sformatf("pull handle %0d%s key %012h off %0d len %0d more %0d: discard %0d%s not allowed (context live %0d rx %0d total %0d%s)",
                        first.handle, second != null ? $sformatf(" with handle %0d", second.handle) : "",
                        first.desc.key, first.desc.offset, first.desc.length, first.desc.more, first.pull.discard,
-                       second != null ? $sformatf("/%0d", second.pull.discard) : "", view.live, view.received, view.total));
+                       second != null ? $sformatf("/%0d", second.pull.discard) : "", view.live, view.received, view.total, age_note));
         if (first.pull.discard) begin
           kill(occupant);
           return;
@@ -1094,6 +1225,14 @@
         if (any_merged && !any_single) count_merged_known++;
       end
 
+      foreach (kept[i]) begin
+        if (kept[i].reclaim[0] != chosen.reclaim[0] || kept[i].reclaim[1] != chosen.reclaim[1])
+          fail($sformatf("bench cannot tell whether handle %0d reclaimed its entry", first.handle));
+      end
+
+      // a reclaim by the first request posts ahead of every completion that follows it
+      if (!chosen.free_view && chosen.reclaim[0]) reclaim(occupant, first);
+
       // completions, as alternatives when more than one reading fits
       begin
         int group;
@@ -1117,14 +1256,25 @@
           for (int k = 0; k < kept[i].completions; k++) begin
             frx_expected e;
             frx_descriptor d;
+            int step;
             d = kept[i].failure_fragment[k] == 0 ? first : second;
+            step = kept[i].merged ? 0 : kept[i].failure_fragment[k];
             e = failure_completion(kept[i].failure[k], d, kept[i].merged, kept[i].free_view ? null : occupant);
+
+            // a request that would surely pass on a FREE entry misses only on a young occupant
+            if (kept[i].failure[k].status == STATUS_MISS_OCCUPIED && kept[i].miss_open[step] && !kept[i].fate[step].fails &&
+                kept[i].fate[step].need == 0 && !older_hint.exists(d.handle)) begin
+              e.value.occupant_older = 0;
+              e.mask.occupant_older = 1;
+            end
             e.group = group;
             e.alternative = i;
-            expected[first.partition].push_back(e);
+            e.ordered = group == 0;
+            queue_expected(first.partition, e);
             if (kept[i].failure[k].status == STATUS_NO_PAGES) begin
               page_check_t check;
               check.partition = first.partition;
+              check.subbank = first.subbank;
               check.need = kept[i].failure[k].need;
               check.cycle = now;
               check.handle = d.handle;
@@ -1134,6 +1284,37 @@
         end
       end
 
+      // An occupant that is surely older than TIMEOUT is kept only when the request fails on a FREE entry. When
+      // pages alone decide that, the partition must have been short of them.
+      if (!chosen.free_view && occupant != null) begin
+        for (int k = 0; k < 2; k++) begin
+          frx_descriptor d;
+          d = k == 0 ? first : second;
+          if (d == null || !chosen.miss_open[k] || chosen.fate[k].fails || may_be_young(occupant, d)) continue;
+          if (chosen.fate[k].need > 0) begin
+            page_check_t check;
+            check.partition = first.partition;
+            check.subbank = first.subbank;
+            check.need = chosen.fate[k].need;
+            check.cycle = now;
+            check.handle = d.handle;
+            page_checks.push_back(check);
+          end
+        end
+      end
+
+      // a rejected request of sub-bank 0 still claims its windows in sub-bank 1's page offer
+      if (first.subbank == 0 && first.pull.discard) begin
+        bit [3:0] touched;
+        int claim;
+        touched = windows_touched(int'(first.desc.offset) * 8, int'(first.desc.length));
+        if (second != null) touched = touched | windows_touched(int'(second.desc.offset) * 8, int'(second.desc.length));
+        claim = count_ones(touched);
+        if (claim > int'(claim_history[first.partition][now % 1024])) claim_history[first.partition][now % 1024] = byte'(claim);
+      end
+
+      if (!chosen.free_view && chosen.reclaim[1]) reclaim(occupant, second);
+
       // new state of the entry
       if (chosen.free_view && occupant != null) begin
         detach(occupant);
@@ -1153,22 +1334,102 @@
 
       // Two requests change the entry one after the other. A fragment accepted by the first keeps its pull and
       // its pages even when the second aborts the datagram, and its payload must still be sent.
+      // The pages that a reclaim releases cannot serve the datagram that it opens, since they rejoin the free list
+      // no earlier than the cycle after the release.
       if (chosen.split) begin
+        if (chosen.reclaim[0]) reclaimed_pages = pages_of(occupant);
         datagram = enter_view(occupant, view, chosen.middle, first);
         if (!chosen.discard_first) join_fragment(first, datagram, allowed);
         post_if_complete(datagram, chosen.middle);
+        reclaimed_pages = chosen.reclaim[1] ? pages_of(occupant) : '0;
         datagram = enter_view(datagram, chosen.middle, chosen.after, second);
         if (!chosen.discard_second) join_fragment(second, datagram, allowed);
         post_if_complete(datagram, chosen.after);
       end else begin
+        if (chosen.reclaim[0]) reclaimed_pages = pages_of(occupant);
         datagram = enter_view(occupant, view, chosen.after, first);
         if (!chosen.discard_first) join_fragment(first, datagram, allowed);
         if (second != null && !chosen.discard_second) join_fragment(second, datagram, allowed);
         post_if_complete(datagram, chosen.after);
       end
+      reclaimed_pages = '0;
       if (chosen.discard_first) first.datagram = datagram;
     endfunction
 
+    function bit [PAGES-1:0] pages_of(frx_datagram datagram);
+      bit [PAGES-1:0] pages;
+      pages = '0;
+      if (datagram == null) return pages;
+      for (int w = 0; w < WINDOWS; w++) if (datagram.window_valid[w]) pages[datagram.page[w]] = 1'b1;
+      return pages;
+    endfunction
+
+    // Ticks between the occupant's arrival and the compare of descriptor d, which falls between d's earliest C3
+    // cycle and now, judged against every TIMEOUT value that the compare may use.
+    function bit may_be_older(frx_datagram occupant, frx_descriptor d);
+      longint high;
+      int least;
+      high = ticks_most(occupant.arrival_min, now);
+      least = setting_least(SETTING_TIMEOUT, d.accepted + COMPARE_LATENCY, now);
+      if (high >= 65536) return least < 65535;
+      return high > longint'(least);
+    endfunction
+
+    function bit may_be_young(frx_datagram occupant, frx_descriptor d);
+      longint low;
+      longint high;
+      low = ticks_least(occupant.arrival_max, d.accepted + COMPARE_LATENCY);
+      high = ticks_most(occupant.arrival_min, now);
+      return !(low > longint'(setting_most(SETTING_TIMEOUT, d.accepted + COMPARE_LATENCY, now)) && high < 65536);
+    endfunction
+
+    function frx_expected abort_completion(frx_datagram datagram, status_t status);
+      frx_expected e;
+      e = new();
+      e.value = '0;
+      e.mask = '1;
+      e.value.status = status;
+      e.value.aborted = 1;
+      e.value.subbank = 1'(datagram.subbank);
+      e.value.entry = 7'(datagram.entry);
+      e.value.key = datagram.key;
+      e.value.received = 12'(datagram.received);
+      e.value.total = 12'(datagram.total);
+      if (datagram.strip_known) e.value.strip = 6'(datagram.strip);
+      else e.mask.strip = '0;
+      e.since = now;
+      return e;
+    endfunction
+
+    // The reclaim posts RECLAIMED for the occupant. A sweep read just ahead of it may have found the occupant first
+    // and ended it with TIMEOUT, after which the request opened the entry as a FREE one.
+    function void reclaim(frx_datagram occupant, frx_descriptor d);
+      frx_expected reclaimed;
+      frx_expected swept;
+      if (occupant == null) return;
+      count_reclaims++;
+      tick_seen(occupant.arrival_min);
+      next_group++;
+      reclaimed = abort_completion(occupant, STATUS_RECLAIMED);
+      reclaimed.group = next_group;
+      reclaimed.alternative = 0;
+      reclaimed.ordered = 1;
+      reclaimed.reclaim = 1;
+      queue_expected(occupant.partition, reclaimed);
+      swept = abort_completion(occupant, STATUS_TIMEOUT);
+      swept.group = next_group;
+      swept.alternative = 1;
+      swept.reclaim = 1;
+      queue_expected(occupant.partition, swept);
+      swept.rank = reclaimed.rank;
+    endfunction
+
+    function void queue_expected(int partition, frx_expected e);
+      next_rank++;
+      e.rank = next_rank;
+      expected[partition].push_back(e);
+    endfunction
+
     // the datagram that holds the entry after a step from one view to the next, or null when the entry is left free
     function frx_datagram enter_view(frx_datagram occupant, context_view_t prior, context_view_t reached, frx_descriptor d);
       frx_datagram datagram;
@@ -1189,7 +1450,7 @@
         datagram.subbank = d.subbank;
         datagram.entry = d.entry;
         datagram.state = DATAGRAM_OPEN;
-        datagram.arrival_min = d.accepted;
+        datagram.arrival_min = d.accepted + COMPARE_LATENCY;
         datagram.arrival_max = now;
         datagram.written = '0;
         datagram.window_valid = '0;
@@ -1258,7 +1519,7 @@
         e.value.entry = 7'(datagram.entry);
         e.value.key = datagram.key;
         e.since = now;
-        expected[datagram.partition].push_back(e);
+        queue_expected(datagram.partition, e);
         kill(datagram);
       end else if (overlap && datagram.state == DATAGRAM_POSTED) begin
         if (datagram.resolved) fail($sformatf("bench sent an overlapping beat for handle %0d after its datagram was resolved", d.handle));
@@ -1354,6 +1615,8 @@
         frx_expected e;
         e = expected[lane][found];
         expected[lane].delete(found);
+        check_order(lane, e);
+        if (e.reclaim && e.value.status == STATUS_TIMEOUT) count_reclaim_races++;
         if (e.group != 0) begin
           for (int i = expected[lane].size() - 1; i >= 0; i--) begin
             if (expected[lane][i].group == e.group && expected[lane][i].alternative != e.alternative) expected[lane].delete(i);
@@ -1374,6 +1637,10 @@
         if (datagram != null && datagram.state == DATAGRAM_OPEN && datagram.key == value.key) begin
           longint oldest;
           int limit;
+          foreach (expected[lane][i]) begin
+            if (expected[lane][i].reclaim && expected[lane][i].value.subbank == value.subbank && expected[lane][i].value.entry == value.entry)
+              fail($sformatf("TIMEOUT for key %012h left lane %0d ahead of the RECLAIMED completion of the occupant it replaced", value.key, lane));
+          end
           oldest = ticks_most(datagram.arrival_min, now);
           limit = setting_least(SETTING_TIMEOUT, datagram.arrival_min, now);
           if (oldest <= limit)
@@ -1390,6 +1657,28 @@
       return 0;
     endfunction
 
+    // Completions of one sub-bank leave in the order of their operations. A completion that a request posted must
+    // not pass one that an earlier request of its sub-bank posted, and nothing posted for an entry after a reclaim
+    // may pass the reclaim's completion.
+    function void check_order(int lane, frx_expected e);
+      foreach (expected[lane][i]) begin
+        frx_expected earlier;
+        earlier = expected[lane][i];
+        if (earlier.rank >= e.rank || earlier.value.subbank != e.value.subbank) continue;
+        if (earlier.reclaim && earlier.value.entry == e.value.entry && !(e.reclaim && e.group == earlier.group)) begin
+          fail($sformatf("completion on lane %0d passed the RECLAIMED completion of its entry: %s, waiting %s",
+                         lane, cpl_text(e.value), cpl_text(earlier.value)));
+          return;
+        end
+        if ((e.ordered || (e.reclaim && e.value.status == STATUS_RECLAIMED)) && (earlier.ordered || earlier.reclaim) &&
+            !(earlier.group != 0 && earlier.group == e.group)) begin
+          fail($sformatf("completion on lane %0d left ahead of an earlier one of sub-bank %0d: %s, waiting %s",
+                         lane, e.value.subbank, cpl_text(e.value), cpl_text(earlier.value)));
+          return;
+        end
+      end
+    endfunction
+
     // a completion that differs only in its flags is reported and consumed, so that one fault is reported once
     function bit try_relaxed(int lane, cpl_t value);
       foreach (expected[lane][i]) begin
@@ -1410,6 +1699,29 @@
       return 0;
     endfunction
 
+    // completions that matched nothing when they came, tried again in the order they came
+    function void retry_unmatched(bit give_up);
+      int i;
+      i = 0;
+      while (i < unmatched.size()) begin
+        bit done;
+        done = 0;
+        if (try_completion(unmatched_lane[i], unmatched[i])) done = 1;
+        else if (give_up && now - unmatched_since[i] > RELAXED_AFTER && try_relaxed(unmatched_lane[i], unmatched[i])) done = 1;
+        else if (give_up && now - unmatched_since[i] > UNMATCHED_LIMIT) begin
+          fail($sformatf("completion on lane %0d matches nothing: %s", unmatched_lane[i], cpl_text(unmatched[i])));
+          done = 1;
+        end
+        if (done) begin
+          unmatched.delete(i);
+          unmatched_lane.delete(i);
+          unmatched_since.delete(i);
+        end else begin
+          i++;
+        end
+      end
+    endfunction
+
     function void observe_completion(int lane, cpl_t value, longint cycle);
       now = cycle;
       count_completions++;
@@ -1417,6 +1729,7 @@
       count_status[value.status]++;
       count_subbank[lane][value.subbank]++;
       if (value.status == STATUS_OK) count_ok++;
+      retry_unmatched(0);
       if (!try_completion(lane, value)) begin
         unmatched.push_back(value);
         unmatched_lane.push_back(lane);
@@ -1446,35 +1759,24 @@
       now = cycle;
       for (int p = 0; p < PORTS; p++) process_port(p, 0);
 
-      for (int i = unmatched.size() - 1; i >= 0; i--) begin
-        if (try_completion(unmatched_lane[i], unmatched[i])) begin
-          unmatched.delete(i);
-          unmatched_lane.delete(i);
-          unmatched_since.delete(i);
-        end else if (cycle - unmatched_since[i] > RELAXED_AFTER && try_relaxed(unmatched_lane[i], unmatched[i])) begin
-          unmatched.delete(i);
-          unmatched_lane.delete(i);
-          unmatched_since.delete(i);
-        end else if (cycle - unmatched_since[i] > UNMATCHED_LIMIT) begin
-          fail($sformatf("completion on lane %0d matches nothing: %s", unmatched_lane[i], cpl_text(unmatched[i])));
-          unmatched.delete(i);
-          unmatched_lane.delete(i);
-          unmatched_since.delete(i);
-        end
-      end
+      retry_unmatched(1);
 
       for (int q = 0; q < PARTITIONS; q++) used_history[q][cycle % 1024] = byte'(pages_maybe_used(q));
+      for (int q = 0; q < PARTITIONS; q++) claim_history[q][(cycle + 1) % 1024] = 0;
 
       // NO_PAGES needs a moment near its request with too few pages free
       while (page_checks.size() > 0 && cycle - page_checks[0].cycle >= 128) begin
         page_check_t check;
         int most;
+        int claimed;
         check = page_checks.pop_front();
         most = 0;
+        claimed = 0;
         for (longint t = check.cycle - 384; t <= check.cycle + 128; t++) begin
           if (t >= 0 && used_history[check.partition][t % 1024] > most) most = used_history[check.partition][t % 1024];
+          if (t >= 0 && check.subbank == 1 && claim_history[check.partition][t % 1024] > claimed) claimed = claim_history[check.partition][t % 1024];
         end
-        if (most + check.need <= PAGES)
+        if (most + claimed + check.need <= PAGES)
           fail($sformatf("NO_PAGES for handle %0d in partition %0d, needing %0d pages with at most %0d in use", check.handle, check.partition, check.need, most));
       end
     endfunction
