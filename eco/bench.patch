diff -ruN a/tb/l1d_ref_model.sv b/tb/l1d_ref_model.sv
--- a/tb/l1d_ref_model.sv
+++ b/tb/l1d_ref_model.sv
@@ -36,6 +36,11 @@
     longint cycle;
   } tlb_fill_t;
 
+  // What the addresses of two loads accepted in one cycle say about their predicted ways.
+  // Loads of one set under one microtag predict one way or none, loads of one set under two
+  // microtags never share a way, and loads of two sets may share one.
+  typedef enum int {SAME_MICROTAG, SAME_SET, OTHER_SETS} meeting_t;
+
   class reference_model;
 
     // PAGE MAP
@@ -563,6 +568,59 @@
       if (track_events) line_microtag[line] = 9'h100;
     endfunction
 
+    // LOAD PORT PRIORITY
+    // The port that wins the next same-way conflict, as far as the verdicts have shown it. A
+    // conflict's winner is seen only when it hits, so an outcome that may hide a conflict
+    // leaves the priority unknown until the next hit beside a replay on one microtag.
+    bit priority_known;
+    int priority_port;
+    bit conflict_since_reset;
+    int conflicts_won[2];
+    int conflicts_checked;     // decided with the priority known
+    int conflicts_hidden;      // outcomes that left the priority unknown
+    int conflicts_held;        // both loads replayed on a way an engine held
+
+    // Verdicts are 0 hit, 1 miss, 2 replay. With holds set, the bench has made sure that a
+    // priority port meeting a free way would hit, so two replays mean an engine held the way.
+    function string settle_meeting(meeting_t kind, int verdict0, int verdict1, bit holds);
+      int    verdict[2];
+      int    winner;
+      string error;
+      verdict[0] = verdict0;
+      verdict[1] = verdict1;
+      if (kind == SAME_SET) return "";
+      if (verdict[0] != 2 && verdict[1] != 2) return "";
+
+      winner = -1;
+      if (kind == SAME_MICROTAG && verdict[0] == 0 && verdict[1] == 2) winner = 0;
+      if (kind == SAME_MICROTAG && verdict[1] == 0 && verdict[0] == 2) winner = 1;
+      if (winner >= 0) begin
+        error = "";
+        conflicts_won[winner]++;
+        if (priority_known) begin
+          conflicts_checked++;
+          if (winner != priority_port)
+            error = winner == 0 ? "port 1 lost two same-way conflicts in a row" :
+                    conflict_since_reset ? "port 1 won a same-way conflict while port 0 had priority" :
+                    "port 1 won the first same-way conflict after the core reset";
+        end
+        priority_known = 1'b1;
+        priority_port = WINNER_ALTERNATES ? 1 - winner : 0;
+        conflict_since_reset = 1'b1;
+        return error;
+      end
+
+      // The loser of a conflict always replays, so anything else rules a conflict out.
+      if (!priority_known || verdict[1 - priority_port] != 2) return "";
+      if (kind == SAME_MICROTAG && verdict[0] == 2 && verdict[1] == 2 && holds) begin
+        conflicts_held++;
+        return "";
+      end
+      priority_known = 1'b0;
+      conflicts_hidden++;
+      return "";
+    endfunction
+
     // RESET
     function void core_reset();
       line_t keys[$];
@@ -595,6 +653,9 @@
         register_value[k] = '0;
         register_known[k] = 1'b1;
       end
+      priority_known = 1'b1;
+      priority_port = 0;
+      conflict_since_reset = 1'b0;
     endfunction
 
     // End-of-test comparison of the core's image with L2's.
diff -ruN a/tb/l1d_tb.sv b/tb/l1d_tb.sv
--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -187,6 +187,7 @@
     int          serial;
     int          replays;
     bit          store_after_hit;
+    bit          once;               // not issued again after a replay
   } load_t;
 
   typedef struct {
@@ -196,6 +197,7 @@
     load_expect_t prediction;
     bit           tlb_ok;
     int           pair;              // same-cycle load of the other port on one microtag, or -1
+    bit           met;               // the other port accepted a load in the same cycle
     bit           measured;          // accepted inside a measuring window
   } flight_t;
 
@@ -250,6 +252,13 @@
     bit replay[2];
   } pair_t;
 
+  typedef struct {
+    longint   accepted;
+    meeting_t kind;
+    bit       seen[2];
+    int       verdict[2];
+  } meeting_record_t;
+
   typedef enum int {PHASE_RESET, PHASE_SWEEP, PHASE_UP} phase_t;
 
   // BENCH STATE
@@ -283,6 +292,9 @@
   int             replay_count[int];
   pair_t          pairs[int];
   int             next_pair;
+  int             wake_port = -1;        // port that reissues every woken load, or -1 for its own
+  meeting_record_t meetings[$];          // cycles with a load on each port, in acceptance order
+  bit             replays_held;          // both loads of one microtag replay only on an engine hold
   int             occupancy_1[2];        // flight size at the end of the previous cycle
   int             occupancy_2[2];        // and of the one before
   bit             ready_1[2];
@@ -399,6 +411,7 @@
     end
     waiting.delete();
     pairs.delete();
+    meetings.delete();
     store_queue.delete();
     store_miss_guard = 1'b0;
     wake_due.delete();
@@ -605,6 +618,7 @@
         entry.prediction = model.expect_load(entry.load.address, entry.load.size);
         entry.tlb_ok = model.tlb_present(entry.prediction.vpn);
         entry.pair = -1;
+        entry.met = 1'b0;
         entry.measured = measuring && now >= window_start && now < window_end;
         if (latency_checks && !entry.tlb_ok && !model.tlb_outstanding && tlb_request_due < 0)
           tlb_request_due = now + 6;
@@ -617,10 +631,18 @@
       end
 
     if (accepted[0] && accepted[1]) begin
-      logic [47:0] first;
-      logic [47:0] second;
+      logic [47:0]     first;
+      logic [47:0]     second;
+      meeting_record_t meeting;
       first = flight[0][$].load.address;
       second = flight[1][$].load.address;
+      meeting.accepted = now;
+      meeting.kind = first[11:6] != second[11:6] ? OTHER_SETS :
+                     microtag(first) == microtag(second) ? SAME_MICROTAG : SAME_SET;
+      meeting.seen = '{default: 1'b0};
+      meeting.verdict = '{default: 0};
+      meetings.push_back(meeting);
+      for (int k = 0; k < 2; k++) flight[k][flight[k].size() - 1].met = 1'b1;
       if (first[11:6] == second[11:6] && microtag(first) == microtag(second)) begin
         flight[0][flight[0].size() - 1].pair = next_pair;
         flight[1][flight[1].size() - 1].pair = next_pair;
@@ -647,6 +669,22 @@
     pairs.delete(pair);
   endfunction
 
+  // The priority model takes the meetings in acceptance order, so a stalled port holds back
+  // the ones after it.
+  function automatic void note_meeting(int port, longint accepted, int verdict);
+    foreach (meetings[m])
+      if (meetings[m].accepted == accepted) begin
+        meetings[m].seen[port] = 1'b1;
+        meetings[m].verdict[port] = verdict;
+        break;
+      end
+    while (meetings.size() > 0 && meetings[0].seen[0] && meetings[0].seen[1]) begin
+      check(model.settle_meeting(meetings[0].kind, meetings[0].verdict[0], meetings[0].verdict[1],
+                                 replays_held));
+      void'(meetings.pop_front());
+    end
+  endfunction
+
   function automatic void respond_loads(longint now);
     // A wake counts only for misses that left in earlier cycles.
     if (ld_wake_valid === 1'b1) begin
@@ -664,7 +702,7 @@
             push_store({model.translate(load.address[47:12]), load.address[11:4], 4'h0}, random_chunk(), 16'hFFFF);
             load.store_after_hit = 1'b0;
           end
-          issue_queue[waiting[w].port].push_back(load);
+          issue_queue[wake_port < 0 ? waiting[w].port : wake_port].push_back(load);
         end else begin
           remaining.push_back(waiting[w]);
         end
@@ -698,6 +736,7 @@
                             ld_rsp_hit[k] ? "hit" : (ld_rsp_replay[k] ? "replay" : "miss"), ld_rsp_fbid[k],
                             entry.prediction.line);
       if (entry.pair >= 0) check_pair(entry.pair, k, ld_rsp_hit[k], ld_rsp_replay[k]);
+      if (entry.met) note_meeting(k, entry.accepted, ld_rsp_hit[k] ? 0 : (ld_rsp_replay[k] ? 2 : 1));
       if (log_responses)
         response_log.push_back('{k, entry.prediction.line, entry.accepted,
                                  ld_rsp_hit[k] ? 0 : (ld_rsp_replay[k] ? 2 : 1)});
@@ -725,7 +764,7 @@
         replay_count[entry.load.serial] = entry.load.replays;
         if (entry.load.replays > 3000)
           fail($sformatf("load %h replayed %0d times", entry.load.address, entry.load.replays));
-        issue_queue[k].push_back(entry.load);
+        if (!entry.load.once) issue_queue[k].push_back(entry.load);
       end else begin
         waiter_t waiter;
         if ($isunknown(ld_rsp_fbid[k])) fail($sformatf("ld%0d miss with an unknown entry", k));
@@ -1124,6 +1163,7 @@
     load.serial = next_serial++;
     load.replays = 0;
     load.store_after_hit = store_after_hit;
+    load.once = 1'b0;
     issue_queue[port].push_back(load);
     return load.serial;
   endfunction
@@ -1376,6 +1416,9 @@
       check_registers();
     end
     wait_cycles(20);
+    $display("same-way conflicts: port 0 won %0d, port 1 won %0d, %0d checked against the priority, %0d held, %0d undecided",
+             model.conflicts_won[0], model.conflicts_won[1], model.conflicts_checked, model.conflicts_held,
+             model.conflicts_hidden);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
@@ -1415,8 +1458,13 @@
   // Loads of lines never used before, over a group of sets. After the warm-up every fill
   // replaces a line: a clean one, or in the dirty phase one that was filled and stored to
   // beforehand. Half-way through a page, one load of the next page fetches its translation.
+  // With new_lines_on_port0 set, port 0 issues only lines that are not in the cache and port 1
+  // reissues every woken load. Port 0 then meets every released entry with a miss, and no two
+  // loads of a cycle can predict one way. Otherwise woken loads that replay on a held or
+  // contested way can take both ports when an entry is released, and with dirty victims that
+  // late allocation costs fills.
   task automatic fill_phase(page_t base, logic [5:0] first_set, int sets, int warm_fills, int window,
-                            output real rate);
+                            output real rate, input bit new_lines_on_port0 = 1'b0);
     int     cursor;
     int     credit_base;
     bit     windowed;
@@ -1425,9 +1473,12 @@
     credit_base = model.credits_returned;
     windowed = 1'b0;
     start = cycle;
+    wake_port = new_lines_on_port0 ? 1 : -1;
     forever begin
-      for (int k = 0; k < 2; k++)
+      for (int k = 0; k < (new_lines_on_port0 ? 1 : 2); k++)
         while (live_loads(k) < 10) begin
+          // the first line of a page was loaded early to fetch its translation
+          if (new_lines_on_port0 && cursor >= sets && cursor % sets == 0) cursor++;
           void'(push_load(k, compose(base + cursor / sets, first_set + 6'(cursor % sets), random_below(4), 0),
                           3'd4));
           if (cursor % sets == sets / 2)
@@ -1450,6 +1501,7 @@
     $display("fill phase: %0d fills and %0d dirty evictions in %0d cycles", window_credits, window_evictions,
              window);
     drain();
+    wake_port = -1;
   endtask
 
   // Fills every way of a group of sets and stores to each line, so every line is dirty.
@@ -1473,6 +1525,7 @@
     real store_rate;
     real clean_rate;
     real dirty_rate;
+    int  decided;
 
     configure_fast();
     for (int i = 0; i < 8; i++) begin
@@ -1522,7 +1575,7 @@
     l2_latency_max = 0;
     fill_phase(CLEAN_PAGE, 6'd16, 16, 16 * WAYS + 16, FILL_WINDOW, clean_rate);
     make_dirty_sets(DIRTY_PAGE, 6'd32, 32);
-    fill_phase(DIRTY_PAGE + WAYS, 6'd32, 32, 32, FILL_WINDOW, dirty_rate);
+    fill_phase(DIRTY_PAGE + WAYS, 6'd32, 32, 32, FILL_WINDOW, dirty_rate, 1'b1);
 
     // mixed traffic
     for (int k = 0; k < 2; k++) rsp_ready_percent[k] = 90;
@@ -1542,6 +1595,9 @@
     $display("FIGURE load_rate %0.4f", load_rate);
     $display("FIGURE store_rate %0.4f", store_rate);
     $display("FIGURE fill_rate %0.4f", clean_rate < dirty_rate ? clean_rate : dirty_rate);
+    decided = model.conflicts_won[0] + model.conflicts_won[1];
+    if (decided == 0) fail("the workload decided no same-way conflict");
+    else $display("FIGURE conflict_share %0.4f", real'(model.conflicts_won[1]) / decided);
   endtask
 
   // RANDOM TRAFFIC
@@ -2780,6 +2836,382 @@
     case_end("utag_valid_all");
   endtask
 
+
+  // SAME-WAY CONFLICTS
+  // The cases read conflicts from the response log. Two loads of one line accepted in one
+  // cycle were decided for the port that hit beside the other's replay. Both replaying, on a
+  // line that is resident and translated, means an engine held the way.
+  localparam int OUTCOME_HELD = 2;
+  localparam int OUTCOME_OPEN = -1;
+
+  function automatic void conflict_outcomes(longint from, longint to, output int outcomes[$],
+                                            output longint cycles[$], output line_t lines[$]);
+    int    verdicts[longint][2];
+    line_t where[longint][2];
+    bit    seen[longint][2];
+    outcomes.delete();
+    cycles.delete();
+    lines.delete();
+    foreach (response_log[r])
+      if (response_log[r].accepted >= from && response_log[r].accepted < to) begin
+        verdicts[response_log[r].accepted][response_log[r].port] = response_log[r].verdict;
+        where[response_log[r].accepted][response_log[r].port] = response_log[r].line;
+        seen[response_log[r].accepted][response_log[r].port] = 1'b1;
+      end
+    foreach (seen[c]) begin
+      if (!(seen[c][0] && seen[c][1]) || where[c][0] != where[c][1]) continue;
+      cycles.push_back(c);
+      lines.push_back(where[c][0]);
+      if (verdicts[c][0] == 0 && verdicts[c][1] == 2) outcomes.push_back(0);
+      else if (verdicts[c][0] == 2 && verdicts[c][1] == 0) outcomes.push_back(1);
+      else if (verdicts[c][0] == 2 && verdicts[c][1] == 2) outcomes.push_back(OUTCOME_HELD);
+      else outcomes.push_back(OUTCOME_OPEN);
+    end
+  endfunction
+
+  // Checks that the winners alternate, with held cycles left out, and that the first winner
+  // is the expected one (-1 for either). Returns the number of decided conflicts.
+  function automatic int check_alternation(string what, longint from, longint to, int first_winner,
+                                           bit holds_allowed, output int held, output int port1_wins);
+    int     outcomes[$];
+    longint cycles[$];
+    line_t  lines[$];
+    int     last;
+    int     decided;
+    conflict_outcomes(from, to, outcomes, cycles, lines);
+    last = first_winner < 0 ? -1 : 1 - first_winner;
+    decided = 0;
+    held = 0;
+    port1_wins = 0;
+    foreach (outcomes[k]) begin
+      if (outcomes[k] == OUTCOME_OPEN) begin
+        fail($sformatf("%s: a same-line pair accepted in cycle %0d was not decided", what, cycles[k]));
+        continue;
+      end
+      if (outcomes[k] == OUTCOME_HELD) begin
+        if (!holds_allowed) fail($sformatf("%s: both loads of cycle %0d replayed with no engine busy", what, cycles[k]));
+        held++;
+        continue;
+      end
+      if (outcomes[k] == last)
+        fail($sformatf("%s: port %0d won the conflict of cycle %0d after winning the one before", what,
+                       outcomes[k], cycles[k]));
+      last = outcomes[k];
+      decided++;
+      if (outcomes[k] == 1) port1_wins++;
+    end
+    return decided;
+  endfunction
+
+  // Both ports load the line at once when idle. Returns the winner, or -1.
+  task automatic conflict_once(logic [47:0] address, output int winner);
+    int     serial[2];
+    int     outcomes[$];
+    longint cycles[$];
+    line_t  lines[$];
+    longint start;
+    drain();
+    start = cycle;
+    for (int k = 0; k < 2; k++) serial[k] = push_load(k, address, 3'd4);
+    for (int k = 0; k < 2; k++) wait_load(serial[k]);
+    conflict_outcomes(start, cycle, outcomes, cycles, lines);
+    winner = -1;
+    if (outcomes.size() != 1 || !(outcomes[0] == 0 || outcomes[0] == 1))
+      fail("two loads of one resident line, accepted together, were not decided as one conflict");
+    else winner = outcomes[0];
+  endtask
+
+  // Keeps both ports loading in every cycle. Each port walks the same list of addresses, so
+  // the ports meet on one line until a replay shifts one of them. Loads that are dropped on
+  // replay keep the two ports in step.
+  task automatic conflict_stream(logic [47:0] addresses[$], int length, bit once = 1'b0);
+    int next[2];
+    next = '{0, 0};
+    repeat (length) begin
+      for (int k = 0; k < 2; k++)
+        while (issue_queue[k].size() < 2) begin
+          void'(push_load(k, addresses[next[k]] | 48'(16 * random_below(4)), 3'd4));
+          issue_queue[k][issue_queue[k].size() - 1].once = once;
+          next[k] = (next[k] + 1) % addresses.size();
+        end
+      @(cycle_done);
+    end
+  endtask
+
+  task automatic case_eco_alternate();
+    logic [47:0] address;
+    logic [47:0] stream[$];
+    int          winner;
+    int          previous;
+    int          decided;
+    int          held;
+    int          port1_wins;
+    longint      start;
+    case_begin();
+    address = compose(case_page(18, 16'h0001), 6'd43, 0, 0);
+    load_until_hit(0, address);
+    previous = -1;
+    for (int k = 0; k < 6; k++) begin
+      conflict_once(address, winner);
+      if (winner >= 0 && winner == previous) fail($sformatf("port %0d won two separate conflicts in a row", winner));
+      previous = winner;
+      wait_cycles(1 + random_below(20));
+    end
+
+    start = cycle;
+    stream.push_back(address);
+    conflict_stream(stream, 200);
+    drain();
+    decided = check_alternation("eco_alternate", start, cycle, 1 - previous, 1'b0, held, port1_wins);
+    if (decided < 150) fail($sformatf("only %0d conflicts were decided in 200 cycles", decided));
+    if (port1_wins * 2 < decided - 1 || port1_wins * 2 > decided + 1)
+      fail($sformatf("port 1 won %0d of %0d conflicts", port1_wins, decided));
+    case_end("eco_alternate");
+  endtask
+
+  // Two lines of one set sit in two ways. The ports load them in turn, so conflicts on the
+  // two data macros follow each other, and one flop decides them all.
+  task automatic case_eco_back_to_back_macros();
+    logic [47:0] stream[$];
+    int          outcomes[$];
+    longint      cycles[$];
+    line_t       lines[$];
+    int          decided;
+    int          held;
+    int          port1_wins;
+    int          switches;
+    longint      start;
+    case_begin();
+    stream.push_back(compose(case_page(19, 16'h0011), 6'd44, 0, 0));
+    stream.push_back(compose(case_page(19, 16'h0022), 6'd44, 0, 0));
+    foreach (stream[k]) load_until_hit(k, stream[k]);
+    start = cycle;
+    conflict_stream(stream, 300, 1'b1);
+    drain();
+    decided = check_alternation("eco_back_to_back_macros", start, cycle, -1, 1'b0, held, port1_wins);
+    conflict_outcomes(start, cycle, outcomes, cycles, lines);
+    switches = 0;
+    for (int k = 1; k < outcomes.size(); k++)
+      if (cycles[k] == cycles[k - 1] + 1 && lines[k] != lines[k - 1]) switches++;
+    if (decided < 250 || switches < 200)
+      fail($sformatf("%0d conflicts, of which %0d followed one on the other macro in the cycle before", decided,
+                     switches));
+    case_end("eco_back_to_back_macros");
+  endtask
+
+  // One port's responses wait while both ports keep loading the line. The stalled port stops
+  // taking loads when its queue is full, and its verdicts leave late.
+  task automatic case_eco_stalled_response();
+    logic [47:0] stream[$];
+    int          decided;
+    int          held;
+    int          port1_wins;
+    int          outcomes[$];
+    longint      cycles[$];
+    line_t       lines[$];
+    int          during;
+    longint      start;
+    longint      stall_start;
+    longint      stall_end;
+    case_begin();
+    stream.push_back(compose(case_page(20, 16'h0001), 6'd45, 0, 0));
+    load_until_hit(0, stream[0]);
+    for (int stalled = 0; stalled < 2; stalled++) begin
+      start = cycle;
+      fork
+        conflict_stream(stream, 80);
+        begin
+          wait_cycles(20);
+          stall_start = cycle;
+          rsp_ready_low[stalled] = 1'b1;
+          wait_cycles(30);
+          rsp_ready_low[stalled] = 1'b0;
+          stall_end = cycle;
+        end
+      join
+      drain();
+      decided = check_alternation($sformatf("eco_stalled_response, port %0d stalled", stalled), start, cycle, -1,
+                                  1'b0, held, port1_wins);
+      conflict_outcomes(stall_start, stall_end, outcomes, cycles, lines);
+      during = 0;
+      foreach (outcomes[k]) if (outcomes[k] == 0 || outcomes[k] == 1) during++;
+      if (during < 2 || decided < 40)
+        fail($sformatf("%0d conflicts, %0d while port %0d was stalled", decided, during, stalled));
+    end
+    case_end("eco_stalled_response");
+  endtask
+
+  // The core reset gives the priority to port 0. The first loads after the sweep find every
+  // microtag cleared, so they cannot conflict, and the first conflict after the reset comes
+  // once their line is back.
+  task automatic reset_then_first_conflict(string what, logic [47:0] address, bit stream);
+    logic [47:0] addresses[$];
+    int          outcomes[$];
+    longint      cycles[$];
+    line_t       lines[$];
+    int          serial[2];
+    int          winner;
+    longint      released;
+    addresses.push_back(address);
+    if (stream) begin
+      fork
+        conflict_stream(addresses, 220);
+        begin
+          wait_cycles(40);
+          core_reset(8);
+          released = cycle;
+          for (int k = 0; k < 4; k++) first_accept[k] = -1;
+        end
+      join
+    end else begin
+      // single-port loads and stores in flight
+      for (int k = 0; k < 6; k++)
+        void'(push_load(0, compose(case_page(21, 16'(k + 2)), 6'd41, 0, 0), 3'd4));
+      for (int k = 0; k < 3; k++) push_store(physical(case_page(21, 16'h0002), 6'd41, 2'(k)), random_chunk(), 16'hFFFF);
+      wait_cycles(7);
+      core_reset(8);
+      released = cycle;
+      for (int k = 0; k < 4; k++) first_accept[k] = -1;
+      wait_cycles(2);
+      for (int k = 0; k < 2; k++) serial[k] = push_load(k, address, 3'd4);
+    end
+    wait_up();
+    wait_cycles(4);
+    for (int k = 0; k < 2; k++)
+      if (first_accept[k] != ready_up_cycle[k])
+        fail($sformatf("%s: port %0d took its first load in cycle %0d, ready in %0d", what, k, first_accept[k],
+                       ready_up_cycle[k]));
+    if (!stream) for (int k = 0; k < 2; k++) wait_load(serial[k]);
+    drain();
+
+    conflict_outcomes(released, cycle, outcomes, cycles, lines);
+    winner = -1;
+    foreach (outcomes[k])
+      if (winner < 0 && (outcomes[k] == 0 || outcomes[k] == 1)) winner = outcomes[k];
+    if (winner < 0) conflict_once(address, winner);
+    if (winner != 0) fail($sformatf("%s: port %0d won the first conflict after the core reset", what, winner));
+  endtask
+
+  task automatic case_eco_reset_core();
+    logic [47:0] address;
+    int          winner;
+    case_begin(1'b0);
+    address = compose(case_page(21, 16'h0001), 6'd40, 0, 0);
+    load_until_hit(0, address);
+    conflict_once(address, winner);
+    if (winner == 1) conflict_once(address, winner);
+    if (winner != 0) fail("the priority could not be left with port 1 before the reset");
+    reset_then_first_conflict("reset with port 1 first", address, 1'b0);
+    reset_then_first_conflict("reset in a stream of conflicts", address, 1'b1);
+    case_end("eco_reset_core");
+  endtask
+
+  // The register port reset leaves the priority alone, with either port holding it.
+  task automatic case_eco_reset_rp();
+    logic [47:0] address;
+    logic [47:0] stream[$];
+    int          winner;
+    int          expected;
+    int          held;
+    int          port1_wins;
+    longint      start;
+    case_begin();
+    address = compose(case_page(22, 16'h0001), 6'd46, 0, 0);
+    load_until_hit(1, address);
+    conflict_once(address, winner);
+    for (int k = 0; k < 2; k++) begin
+      expected = 1 - winner;
+      rp_reset_during(1 + k, REGISTER_MISPREDICT1, REGISTER_MISPREDICT0);
+      conflict_once(address, winner);
+      if (winner != expected)
+        fail($sformatf("port %0d won the conflict after the register port reset, expected port %0d", winner,
+                       expected));
+    end
+
+    start = cycle;
+    stream.push_back(address);
+    fork
+      conflict_stream(stream, 120);
+      begin
+        wait_cycles(30);
+        #0.83;
+        rp_rst_n = 1'b0;
+        #(5.0 * 5 + 1.1);
+        rp_rst_n = 1'b1;
+      end
+    join
+    drain();
+    void'(check_alternation("eco_reset_rp", start, cycle, 1 - winner, 1'b0, held, port1_wins));
+    case_end("eco_reset_rp");
+  endtask
+
+  // Line X sits in way 0 of an empty set. A full set of dirty lines, filled in way order,
+  // has way 0 as its pseudo-LRU victim, and an empty set fills way 0 first. While both ports
+  // load X in every cycle, a store hit on X, a downgrade probe of X, a store miss that evicts
+  // and refills way 0 of the full set, and a store miss that fills way 0 of the empty set each
+  // take way 0. Both loads then replay, and the priority must not move.
+  localparam logic [5:0] HOLD_SET      = 6'd48;
+  localparam logic [5:0] HOLD_FULL_SET = 6'd50;
+  localparam logic [5:0] HOLD_FREE_SET = 6'd52;
+
+  task automatic hold_step(string engine, logic [47:0] address, int length, int step);
+    logic [47:0] stream[$];
+    int          held;
+    int          port1_wins;
+    int          decided;
+    int          winner;
+    longint      start;
+    stream.push_back(address);
+    conflict_once(address, winner);
+    start = cycle;
+    fork
+      conflict_stream(stream, length);
+      begin
+        wait_cycles(10);
+        case (step)
+          0: push_store(physical(case_page(23, 16'h0000), HOLD_SET, 1), random_chunk(), 16'h0FF0);
+          1: push_probe(line_of(case_page(23, 16'h0000), HOLD_SET), PROBE_DOWNGRADE);
+          2: push_store(physical(case_page(23, 16'h0008), HOLD_FULL_SET, 0), random_chunk(), 16'hFFFF);
+          default: push_store(physical(case_page(23, 16'h0008), HOLD_FREE_SET, 0), random_chunk(), 16'hFFFF);
+        endcase
+      end
+    join
+    drain();
+    decided = check_alternation($sformatf("eco_engine_hold, %s", engine), start, cycle, 1 - winner, 1'b1, held,
+                                port1_wins);
+    $display("%s beside a conflict stream: %0d conflicts, %0d cycles held", engine, decided, held);
+    if (held == 0) fail($sformatf("eco_engine_hold: no load pair met the %s on its way", engine));
+    if (decided < length / 2) fail($sformatf("eco_engine_hold: only %0d conflicts beside the %s", decided, engine));
+  endtask
+
+  task automatic case_eco_engine_hold();
+    page_t       pages[WAYS];
+    logic [47:0] address;
+    int          evictions;
+    case_begin(1'b0);
+    core_reset(8);
+    wait_up();
+    for (int w = 0; w < WAYS; w++) pages[w] = case_page(23, 16'(w));
+    address = compose(pages[0], HOLD_SET, 0, 0);
+    load_until_hit(0, address);
+    for (int w = 0; w < WAYS; w++) load_until_hit(w % 2, compose(pages[w], HOLD_FULL_SET, 0, 0));
+    for (int w = 1; w < WAYS; w++) load_until_hit(0, compose(pages[w], HOLD_FULL_SET, 1, 0));
+    for (int w = 0; w < WAYS; w++) push_store(physical(pages[w], HOLD_FULL_SET, 2), random_chunk(), 16'hFFFF);
+    wait_stores();
+    drain();
+    evictions = eviction_count(line_of(pages[0], HOLD_FULL_SET));
+
+    replays_held = 1'b1;
+    hold_step("store hit", address, 60, 0);
+    hold_step("downgrade probe", address, 60, 1);
+    hold_step("eviction and fill", address, 120, 2);
+    if (eviction_count(line_of(pages[0], HOLD_FULL_SET)) != evictions + 1)
+      fail("the store miss did not evict way 0 of the full set");
+    hold_step("fill of an empty set", address, 100, 3);
+    replays_held = 1'b0;
+    case_end("eco_engine_hold");
+  endtask
+
   task automatic test_directed();
     configure_fast();
     model.track_events = 1'b0;
@@ -2808,6 +3240,12 @@
     case_plru_every_set();
     case_install_utag_with_tag();
     case_utag_valid_all();
+    case_eco_reset_core();
+    case_eco_alternate();
+    case_eco_back_to_back_macros();
+    case_eco_stalled_response();
+    case_eco_reset_rp();
+    case_eco_engine_hold();
   endtask
 
   // MAIN
diff -ruN a/tb/l1d_tb_pkg.sv b/tb/l1d_tb_pkg.sv
--- a/tb/l1d_tb_pkg.sv
+++ b/tb/l1d_tb_pkg.sv
@@ -11,7 +11,7 @@
 
   // Port 0 wins every same-way conflict in the base revision. The revision with the
   // priority flop alternates the winner, and its bench patch sets this bit.
-  localparam bit WINNER_ALTERNATES = 1'b0;
+  localparam bit WINNER_ALTERNATES = 1'b1;
 
   // MESI STATES
   localparam logic [1:0] STATE_I = 2'd0;
