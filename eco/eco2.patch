diff -ruN -x pending a/tb/rpe_tb_tests.svh b/tb/rpe_tb_tests.svh
--- a/tb/rpe_tb_tests.svh
+++ b/tb/rpe_tb_tests.svh
@@ -2579,6 +2579,311 @@
     end_test();
   endtask
 
+  // Put rate of one-put messages
+
+  // A CTS refused within this many edges of a count of SLOTS messages holding
+  // slots is taken as one that waits for a slot, since a slot freed at put_out
+  // reaches pkt_in_ready only through the block's registers.
+  localparam int SLOT_WAIT_LAG = 4;
+
+  // Open one message of 1 to 4096 bytes on each context in the given order, let
+  // every SEND take effect, then offer one CTS a cycle, each granting its message
+  // whole. The scoreboard checks every put and MSG_DONE. At a put every cycle the
+  // messages leave their slots as fast as they come, so the ingress must take
+  // every CTS. A fall of pkt_in_ready is also reported apart when it comes with a
+  // slot free, counting the slots held as the messages with granted bytes not yet
+  // put out.
+  task automatic one_put_stream(string label, string key, int unsigned contexts[$], inout string misses);
+    int unsigned holders_after[SLOT_WAIT_LAG];
+    int unsigned done_before;
+    int unsigned first_put = 0;
+    int unsigned last_put = 0;
+    int unsigned put_edges = 0;
+    int unsigned refused = 0;
+    int unsigned unexplained = 0;
+    int unsigned first_unexplained = 0;
+    int unsigned most_holders = 0;
+    int unsigned stream_start;
+    int waited = 0;
+    real rate;
+    real ingress_pct;
+
+    note($sformatf("%0s: %0d one-put messages", label, contexts.size()));
+    foreach (contexts[k]) open_message(9'(contexts[k]), 1 + generator.below(PUT_BYTES), 3'(generator.below(CLASSES)));
+    settle();
+    done_before = done_count;
+    foreach (holders_after[i]) holders_after[i] = 0;
+
+    // Offer the CTS stream, one packet per edge while pkt_in_ready is high
+    open_rate_window();
+    ingress_offered = 0;
+    ingress_accepted = 0;
+    ingress_stalls = 0;
+    ingress_window = 1'b1;
+    watch_ingress = 1'b1;
+    stream_start = cycle;
+    foreach (contexts[k]) send_cts(9'(contexts[k]), message[contexts[k]].length[23:0]);
+
+    // Watch each edge until the last put is out
+    while (!test_failed && (packet_queue.size() != 0 || scoreboard.worlds[0].puts_outstanding != 0)) begin
+      int unsigned puts_before = puts_seen;
+      int unsigned stalls_before = ingress_stalls;
+      int unsigned holders = 0;
+      bit slot_full = 1'b0;
+      if (waited >= DRAIN_LIMIT) begin
+        report_error($sformatf("%0s: puts still owed after %0d cycles:%0s", label, DRAIN_LIMIT, scoreboard.owed()));
+        break;
+      end
+      @(stepped);
+      waited++;
+
+      if (puts_seen != puts_before) begin
+        if (put_edges == 0) first_put = cycle;
+        last_put = cycle;
+        put_edges++;
+      end
+
+      foreach (holders_after[i])
+        if (holders_after[i] >= SLOTS) slot_full = 1'b1;
+      if (ingress_stalls != stalls_before) begin
+        refused++;
+        if (!slot_full) begin
+          if (unexplained == 0) first_unexplained = cycle;
+          unexplained++;
+        end
+      end
+
+      // Count the messages holding slots after this edge
+      foreach (contexts[k])
+        if (scoreboard.outstanding_puts(9'(contexts[k])) != 0) holders++;
+      if (holders > most_holders) most_holders = holders;
+      holders_after[cycle % SLOT_WAIT_LAG] = holders;
+    end
+    ingress_window = 1'b0;
+    watch_ingress = 1'b0;
+    rate = close_rate_window();
+    ingress_pct = ingress_offered == 0 ? 0.0 : 100.0 * real'(ingress_accepted) / real'(ingress_offered);
+    wait_drained();
+
+    note($sformatf("%0s: %0d puts from edge %0d to %0d (%0d cycles), put rate %0.2f%% (%0d of %0d cycles with bytes remaining)",
+                   label, put_edges, first_put, last_put, last_put - first_put + 1, rate, rate_served_at_last,
+                   rate_remaining_at_last));
+    note($sformatf("%0s: %0d CTS taken in %0d offered cycles from edge %0d, pkt_in_ready low in %0d, %0d of them with a slot free (first at edge %0d), at most %0d slots held",
+                   label, ingress_accepted, ingress_offered, stream_start, refused, unexplained, first_unexplained,
+                   most_holders));
+    $display("FIGURE one_put_rate_%0s_pct %0.2f", key, floor2(rate));
+    $display("FIGURE one_put_span_%0s_cycles %0d", key, last_put - first_put + 1);
+    $display("FIGURE one_put_ingress_%0s_pct %0.2f", key, floor2(ingress_pct));
+    $display("FIGURE one_put_ready_low_%0s_cycles %0d", key, refused);
+
+    if (rate_uncertain)
+      misses = {misses, $sformatf("%0s: the put rate rests on CTS packets with more than one allowed outcome; ", label)};
+    if (rate_served_at_last != rate_remaining_at_last)
+      misses = {misses, $sformatf("%0s: put rate %0.2f%% misses the target of 100%%; ", label, rate)};
+    if (unexplained != 0)
+      misses = {misses, $sformatf("%0s: pkt_in_ready fell in %0d cycles with a slot free and no output held, first at edge %0d; ",
+                                  label, unexplained, first_unexplained)};
+    if (ingress_accepted != ingress_offered)
+      misses = {misses, $sformatf("%0s: ingress rate %0.2f%% misses the target of 100%%; ", label, ingress_pct)};
+    if (put_edges != contexts.size() || done_count - done_before != contexts.size())
+      misses = {misses, $sformatf("%0s: %0d puts and %0d MSG_DONE completions for %0d messages; ", label, put_edges,
+                                  done_count - done_before, contexts.size())};
+  endtask
+
+  // Contexts 0 to 299 in order fill rows of banks 0 to 2 in runs of 128, and the
+  // second stream takes its contexts from the four banks in turn.
+  task automatic test_one_put_rate();
+    int unsigned contexts[$];
+    string misses = "";
+    begin_test("ec2_one_put_rate");
+    for (int k = 0; k < 300; k++) contexts.push_back(k);
+    one_put_stream("contexts 0 to 299 in order", "one_bank", contexts, misses);
+
+    apply_reset(2);
+    contexts.delete();
+    for (int k = 0; k < 300; k++) contexts.push_back(128 * (k % 4) + k / 4);
+    one_put_stream("contexts from the four banks in turn", "interleaved", contexts, misses);
+    check(misses == "", misses);
+    end_test();
+  endtask
+
+  // Shares with windows of a few puts
+
+  // Keep every message topped up to at most 15 queued windows, one CTS a cycle
+  // at most, so that each always holds windows accepted 12 or more edges earlier.
+  // A window of smallest_puts to largest_puts puts ends in a put of random length.
+  task automatic top_up_windows(int unsigned senders[$], int smallest_puts, int largest_puts, inout int turn);
+    for (int j = 0; j < senders.size() && packet_queue.size() < 2; j++) begin
+      int k = (turn + j) % senders.size();
+      int s = senders[k];
+      if (window_puts[s].size() < RING_WINDOWS - 1) begin
+        int puts = smallest_puts + generator.below(largest_puts - smallest_puts + 1);
+        int tail = smallest_puts == largest_puts ? PUT_BYTES : 1 + generator.below(PUT_BYTES);
+        send_cts(9'(s), 24'((puts - 1) * PUT_BYTES + tail));
+        turn = k + 1;
+        break;
+      end
+    end
+  endtask
+
+  // Measure each message's distance from its share over every interval of the
+  // backlogged span. With D(t) the bytes a message got after the span's first
+  // edge less q/Q of the set's bytes, the largest distance over every pair of
+  // start and end edges is the largest D less the smallest. The first windows go
+  // out in sender order, so that sender k takes slot k.
+  task automatic short_window_shares(string label, int unsigned senders[$], int smallest_puts, int largest_puts,
+                                     int measured, inout string misses, inout real worst_distance,
+                                     inout real worst_bound);
+    real largest_d[$];
+    real smallest_d[$];
+    int unsigned largest_at[$];
+    int unsigned smallest_at[$];
+    longint unsigned quantum_sum = 0;
+    int unsigned largest_quantum = 0;
+    int unsigned span_start = 0;
+    int unsigned span_edges = 0;
+    int unsigned starved = 0;
+    int unsigned first_starved = 0;
+    int turn = 0;
+    int waited = 0;
+    real case_distance = 0.0;
+    real case_bound = 0.0;
+
+    foreach (senders[i]) begin
+      int unsigned q = scoreboard.quantum(message[senders[i]].traffic_class);
+      quantum_sum += q;
+      if (q > largest_quantum) largest_quantum = q;
+      largest_d.push_back(0.0);
+      smallest_d.push_back(0.0);
+      largest_at.push_back(0);
+      smallest_at.push_back(0);
+    end
+
+    // Fill the queues and start the span once each holds 14 windows, some with bytes remaining
+    note(label);
+    while (!test_failed && span_start == 0) begin
+      bit all_ready = 1'b1;
+      if (waited >= DRAIN_LIMIT) begin
+        report_error($sformatf("%0s: the queues were not full after %0d cycles", label, DRAIN_LIMIT));
+        return;
+      end
+      top_up_windows(senders, smallest_puts, largest_puts, turn);
+      @(stepped);
+      waited++;
+      foreach (senders[i])
+        if (eligible_by_context[senders[i]] == 0 || window_puts[senders[i]].size() < RING_WINDOWS - 2) all_ready = 1'b0;
+      if (all_ready) span_start = cycle;
+    end
+    foreach (senders[i]) put_bytes[senders[i]] = 0;
+    share_window = 1'b1;
+
+    // Follow D at every edge of the span
+    while (!test_failed && span_edges < measured) begin
+      longint unsigned total = 0;
+      top_up_windows(senders, smallest_puts, largest_puts, turn);
+      @(stepped);
+      span_edges++;
+      foreach (senders[i]) total += put_bytes[senders[i]];
+      foreach (senders[i]) begin
+        int unsigned q = scoreboard.quantum(message[senders[i]].traffic_class);
+        real d = real'(put_bytes[senders[i]]) - drr_share(q, quantum_sum) * real'(total);
+        if (d > largest_d[i]) begin
+          largest_d[i] = d;
+          largest_at[i] = cycle;
+        end
+        if (d < smallest_d[i]) begin
+          smallest_d[i] = d;
+          smallest_at[i] = cycle;
+        end
+        if (eligible_by_context[senders[i]] == 0) begin
+          if (starved == 0) first_starved = cycle;
+          starved++;
+        end
+      end
+    end
+    share_window = 1'b0;
+
+    // Judge every message of the set
+    foreach (senders[i]) begin
+      int unsigned q = scoreboard.quantum(message[senders[i]].traffic_class);
+      real bound = drr_bound(q, quantum_sum, senders.size(), largest_quantum);
+      real distance = largest_d[i] - smallest_d[i];
+      int unsigned from_edge = largest_at[i] < smallest_at[i] ? largest_at[i] : smallest_at[i];
+      int unsigned to_edge = largest_at[i] < smallest_at[i] ? smallest_at[i] : largest_at[i];
+      if (from_edge == 0) from_edge = span_start;
+      note($sformatf("%0s: context %0d quantum %0d, share %0.4f, largest distance %0.0f bytes from edge %0d to %0d (allowed %0.0f)",
+                     label, senders[i], q, drr_share(q, quantum_sum), distance, from_edge, to_edge, bound));
+      if (distance / bound > case_distance / case_bound || case_bound == 0.0) begin
+        case_distance = distance;
+        case_bound = bound;
+      end
+      if (distance > bound)
+        misses = {misses, $sformatf("%0s: context %0d strayed %0.0f bytes from its share between edges %0d and %0d, allowed %0.0f; ",
+                                    label, senders[i], distance, from_edge, to_edge, bound)};
+    end
+    note($sformatf("%0s: span from edge %0d to %0d, worst distance %0.0f bytes against %0.0f", label, span_start,
+                   span_start + span_edges, case_distance, case_bound));
+    if (worst_bound == 0.0 || case_distance / case_bound > worst_distance / worst_bound) begin
+      worst_distance = case_distance;
+      worst_bound = case_bound;
+    end
+    if (starved != 0)
+      misses = {misses, $sformatf("%0s: a message had no bytes remaining in %0d cycles, first at edge %0d, so its share cannot be judged; ",
+                                  label, starved, first_starved)};
+    wait_drained();
+  endtask
+
+  // One message of quantum 131071 against seven of 4096, with windows of four
+  // puts and the large message in each of the eight slots in turn, then windows
+  // of random length: six messages of 131071 with 1 to 25 puts, and the first set
+  // again with 1 to 9 puts
+  task automatic test_drr_short_windows();
+    int unsigned senders[$];
+    string misses = "";
+    real distance[3] = '{0.0, 0.0, 0.0};
+    real bound[3] = '{0.0, 0.0, 0.0};
+    begin_test("ec2_drr_short_windows");
+    for (int round = 0; round < 10 && !test_failed; round++) begin
+      int kind = round < 8 ? 0 : round - 7;
+      int position = round < 8 ? round : 0;
+      if (round != 0) apply_reset(2);
+      senders.delete();
+      if (kind == 1) begin
+        for (int c = 1; c < 7; c++) config_write(12'(c), 32'd131071);
+        for (int c = 1; c < 7; c++) begin
+          senders.push_back(260 + c);
+          open_message(9'(260 + c), 32'hFFFF_FFFF, 3'(c));
+        end
+      end
+      else begin
+        config_write(12'h007, 32'd131071);
+        for (int c = 0; c < 7; c++) config_write(12'(c), 32'd4096);
+        for (int i = 0; i < 8; i++) begin
+          senders.push_back(250 + i);
+          open_message(9'(250 + i), 32'hFFFF_FFFF, i == position ? 3'd7 : 3'd0);
+        end
+      end
+      settle();
+      wait_cycles(SETTLE);
+      case (kind)
+        0: short_window_shares($sformatf("quantum 131071 in slot %0d against seven of 4096, windows of four puts", position),
+                               senders, 4, 4, 4000, misses, distance[0], bound[0]);
+        1: short_window_shares("six messages of quantum 131071, windows of 1 to 25 puts", senders, 1, 25, 6000, misses,
+                               distance[1], bound[1]);
+        default: short_window_shares("quantum 131071 in slot 0 against seven of 4096, windows of 1 to 9 puts", senders, 1,
+                                     9, 6000, misses, distance[2], bound[2]);
+      endcase
+    end
+    $display("FIGURE drr_four_put_windows_deviation_bytes %0.0f", distance[0]);
+    $display("FIGURE drr_four_put_windows_bound_bytes %0.0f", bound[0]);
+    $display("FIGURE drr_random_windows_25_deviation_bytes %0.0f", distance[1]);
+    $display("FIGURE drr_random_windows_25_bound_bytes %0.0f", bound[1]);
+    $display("FIGURE drr_random_windows_9_deviation_bytes %0.0f", distance[2]);
+    $display("FIGURE drr_random_windows_9_bound_bytes %0.0f", bound[2]);
+    check(misses == "", misses);
+    end_test();
+  endtask
+
   // Run table
 
   task automatic run(string chosen);
@@ -2630,6 +2935,7 @@
         test_fill_meets_load();
         test_park_sweep();
         test_grant_latency();
+        test_one_put_rate();
       end
       "drr": begin
         test_drr_shares();
@@ -2642,6 +2948,7 @@
         test_pf4_released_deficit();
         test_pf5_uneven_quanta();
         test_pf6_long_windows();
+        test_drr_short_windows();
       end
       "model": begin
         test_mc1_early_cts();
@@ -2662,6 +2969,8 @@
         test_error_reset_mid_traffic();
         test_error_saturation();
       end
+      "ec2_one_put_rate": test_one_put_rate();
+      "ec2_drr_short_windows": test_drr_short_windows();
       "random": test_random();
       "xcheck": test_xcheck();
       default: begin
