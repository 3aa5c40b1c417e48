--- a/rtl/context/frx_context.sv
+++ b/rtl/context/frx_context.sv
@@ -192,7 +192,8 @@
   egr_req_t                egress [SUBBANKS];
 
   // sub-bank 0 takes the lowest free pages and sub-bank 1 the highest. sub-bank 1 is offered what is left after
-  // the pages sub-bank 0's request needs, counted before sub-bank 0's verdict so that the verdict stays out of it.
+  // a page for every window that sub-bank 0's request touches, counted from the fragment alone so that sub-bank
+  // 0's entry and verdict stay out of it.
   for (genvar s = 0; s < SUBBANKS; s++) begin : g_subbank
     pull_ret_t pull_ret;
 
--- a/rtl/context/frx_context_loop.sv
+++ b/rtl/context/frx_context_loop.sv
@@ -61,7 +61,8 @@
   output logic            strip_fails,
   output logic            internal_abort,
   output logic            egress_release,
-  output logic            occupant_older
+  output logic            occupant_older,
+  output logic            reclaim
 );
 
   localparam logic [1:0] KIND_REQUEST = 2'd0;
@@ -106,6 +107,7 @@
   assign is_overlap = valid && (kind == KIND_OVERLAP);
 
   // entry state. free entries are always written as zero, so a miss on a free entry reads zero counts and an empty map.
+  // a miss on an occupant is taken against an empty context too, because a reclaim opens the request's own.
   logic state_open;
   logic state_posted;
 
@@ -163,7 +165,9 @@
   assign second_past_total = merged && (total_known ? (second_over_known || second_conflict_known) : second_over_open);
 
   // page allocation. sub-bank 1 is offered what sub-bank 0 leaves, so both outcomes of sub-bank 0's claim are
-  // compared in parallel and the claim only selects between them.
+  // compared in parallel and the claim only selects between them. the claim is every window that sub-bank 0's
+  // request touches, which keeps sub-bank 0's entry and key compare out of sub-bank 1's loop.
+  logic [3:0] map_held;
   logic [3:0] map_valid;
   logic [3:0] need_first;
   logic [3:0] need_all;
@@ -174,13 +178,18 @@
   logic       all_short_alone;
   logic       all_short_shared;
 
+  page_map_t  map_kept;
+
   always_comb begin
     for (int w = 0; w < WINDOWS; w++) begin
-      map_valid[w] = context_old.pages[w].valid;
+      map_held[w] = context_old.pages[w].valid;
+      map_kept[w] = key_match ? context_old.pages[w] : '0;
+      map_valid[w] = map_kept[w].valid;
     end
   end
 
-  assign need_first = first_windows & ~map_valid;
+  // the first fragment's own page check decides nothing on a miss, so it keeps the key compare off its path
+  assign need_first = first_windows & ~map_held;
   assign need_all = all_windows & ~map_valid;
   assign count_first = count_ones(need_first);
   assign count_all = count_ones(need_all);
@@ -192,13 +201,13 @@
   assign first_no_pages = other_claims ? first_short_shared : first_short_alone;
   assign all_no_pages = other_claims ? all_short_shared : all_short_alone;
 
-  assign need_count = count_all;
-  assign need_claims = is_request && !miss_occupied;
+  assign need_count = count_ones(all_windows);
+  assign need_claims = is_request;
 
   page_map_t map_grown;
 
   always_comb begin
-    map_grown = context_old.pages;
+    map_grown = map_kept;
     pages_taken = 8'd0;
     for (int w = 0; w < WINDOWS; w++) begin
       if (need_all[w]) begin
@@ -215,22 +224,35 @@
   logic       old_strip_over_total;
   logic       old_strip_over_open;
 
-  assign final_strip = strip_from_request ? request_strip : context_old.strip;
+  assign final_strip = strip_from_request ? request_strip : (key_match ? context_old.strip : 6'd0);
   assign old_strip_over_total = (context_old.strip >= total[5:0]);
   assign old_strip_over_open = (context_old.strip >= open_total[5:0]);
 
+  logic       complete;
+
   always_comb begin
     if (total_known) begin
-      post_ready = complete_known && !state_posted;
+      complete = complete_known && !state_posted;
       strip_too_long = (total[11:6] == 6'd0)
                     && (strip_from_request ? (request_strip >= total[5:0]) : old_strip_over_total);
     end else begin
-      post_ready = complete_open && !state_posted;
+      complete = complete_open && !state_posted;
       strip_too_long = open_total_short && (strip_from_request ? request_strip_too_long : old_strip_over_open);
     end
   end
 
-  assign strip_fails = post_ready && strip_too_long;
+  assign strip_fails = complete && strip_too_long;
+
+  // checks of a miss against an empty context, beside the loop. an empty context's zero strip cannot fail,
+  // because a total of zero is already a bad length.
+  logic complete_empty;
+  logic second_past_empty;
+  logic strip_fails_empty;
+
+  assign complete_empty = open_target_valid && (open_target == 12'd0);
+  assign second_past_empty = merged && (second_open_over || second_open_conflict);
+  assign strip_fails_empty = complete_empty && open_total_short && strip_from_request && request_strip_too_long;
+  assign post_ready = key_match ? complete : complete_empty;
 
   // internal operations
   logic overlap_owner;
@@ -244,21 +266,25 @@
     end
   end
 
-  // a reclaim of an older occupant on a miss would reuse this abort and release path
   assign internal_abort = (is_sweep && state_open && occupant_older) || (is_overlap && state_open && overlap_owner);
   assign egress_release = is_egress && state_posted;
 
+  // a request that misses on an old open occupant reclaims it when it passes against an empty context. the
+  // page check is left to c4, since the occupant is aborted even when the request gets too few pages.
+  assign reclaim = is_request && state_open && !key_match && occupant_older && !second_past_empty
+                && !strip_fails_empty;
+
   // entry after an accepted request
   always_comb begin
     context_grown = context_old;
     context_grown.key = key;
-    context_grown.received = received + length_sum;
-    context_grown.total = total_known ? total : open_total;
+    context_grown.received = key_match ? (received + length_sum) : length_sum;
+    context_grown.total = (total_known && key_match) ? total : open_total;
     context_grown.pages = map_grown;
     context_grown.strip = final_strip;
     context_grown.spare = '0;
-    context_grown.spare[11:0] = (highest_end > request_end) ? highest_end : request_end;
-    if (state_free) begin
+    context_grown.spare[11:0] = ((highest_end > request_end) && key_match) ? highest_end : request_end;
+    if (state_free || !key_match) begin
       context_grown.arrival = now;
     end
     if (post_ready || state_posted) begin
--- a/rtl/context/frx_context_pipeline.sv
+++ b/rtl/context/frx_context_pipeline.sv
@@ -395,6 +395,7 @@
   logic        loop_internal_abort;
   logic        loop_egress_release;
   logic        loop_older;
+  logic        loop_reclaim;
 
   frx_context_loop u_loop (
     .valid                  (s2_valid),
@@ -446,7 +447,8 @@
     .strip_fails            (loop_strip_fails),
     .internal_abort         (loop_internal_abort),
     .egress_release         (loop_egress_release),
-    .occupant_older         (loop_older)
+    .occupant_older         (loop_older),
+    .reclaim                (loop_reclaim)
   );
 
   // c3 result, kept as flags so that the verdict happens in c4
@@ -496,7 +498,9 @@
     s3_overlap <= s2_overlap;
     s3_state_free <= loop_state_free;
     s3_miss_occupied <= loop_miss_occupied;
-    s3_hit_open <= loop_hit_open;
+    // a reclaim aborts the occupant as a rejected hit on an open entry does, and c4 tells it from the hit by the
+    // miss. the flag needs no register of its own.
+    s3_hit_open <= loop_hit_open || (loop_reclaim && !s2_static_fail);
     s3_first_bad_length <= s2_first_bad_length;
     s3_second_bad_length <= s2_second_bad_length;
     s3_first_past_end <= s2_first_past_end;
@@ -518,9 +522,12 @@
   end
 
   // c4: verdict in check order. no-pages on the first fragment implies it on the pair, so the pair's flag
-  // alone stands for both in the reject.
+  // alone stands for both in the reject. a reclaim aborts the occupant like an exception on an open entry, and
+  // the request then opens the entry unless it is short of pages.
   logic  s3_request;
   logic  reject;
+  logic  reclaim;
+  logic  reclaim_accept;
   logic  first_fails;
   logic  second_fails;
   logic  internal_release;
@@ -533,7 +540,9 @@
   assign s3_request = s3_valid && (s3_kind == KIND_REQUEST);
   assign reject = s3_miss_occupied || s3_static_fail || s3_first_past_total || s3_second_past_total
                || s3_all_no_pages || s3_strip_fails;
-  assign accept = s3_request && !reject;
+  assign reclaim = s3_request && s3_hit_open && s3_miss_occupied;
+  assign reclaim_accept = reclaim && !s3_all_no_pages;
+  assign accept = (s3_request && !reject) || reclaim_accept;
   assign internal_release = s3_valid && (s3_internal_abort || s3_egress_release);
   assign abort_request = s3_request && reject && s3_hit_open;
   assign clear_context = abort_request || internal_release;
@@ -566,6 +575,10 @@
       status = STATUS_BAD_LENGTH;
     end
 
+    if (reclaim) begin
+      status = STATUS_RECLAIMED;
+    end
+
     if (!s3_request) begin
       if (s3_kind == KIND_SWEEP) begin
         status = STATUS_TIMEOUT;
@@ -605,22 +618,25 @@
     completion.subbank = SUBBANK;
     completion.aborted = aborted;
     completion.status = status;
-    if (s3_request) begin
+    if (s3_request && !reclaim) begin
       completion.key = s3_grown.key;
       completion.received = s3_miss_occupied ? 12'd0 : s3_old.received;
       completion.total = s3_miss_occupied ? 12'd0 : s3_old.total;
       completion.strip = described.strip;
-      completion.more = described.more;
-      completion.length = described.length;
-      completion.offset = described.offset;
-      completion.merged = s3_merged;
-      completion.occupant_older = s3_older && s3_miss_occupied;
     end else begin
       completion.key = s3_old.key;
       completion.received = s3_old.received;
       completion.total = s3_old.total;
       completion.strip = s3_old.strip;
     end
+    // a reclaim reports the occupant's context, and the rejected fragment when the request is short of pages
+    if (s3_request) begin
+      completion.more = described.more;
+      completion.length = described.length;
+      completion.offset = described.offset;
+      completion.merged = s3_merged && !reclaim_accept;
+      completion.occupant_older = s3_older && s3_miss_occupied && !reclaim_accept;
+    end
   end
 
   assign completion_valid = (s3_request && reject) || internal_release;
