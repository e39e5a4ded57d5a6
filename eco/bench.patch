diff --git a/model/flow_model_pkg.sv b/model/flow_model_pkg.sv
index dc1ce70..aa982c4 100644
--- a/model/flow_model_pkg.sv
+++ b/model/flow_model_pkg.sv
@@ -7,6 +7,17 @@ package flow_model_pkg;
   localparam int SET_HEADER_BYTES = 4;
   localparam int FIRST_SET_HEADER = 58;
 
+  // Inactivity timer: ticks 1,024 cycles apart from edge 26 of a core reset's rise, and a
+  // restart 6 cycles after the record's acceptance, 7 with the extra set header cycle
+  localparam int TICK_CYCLES = 1024;
+  localparam int RESET_END_EDGE = 26;
+  localparam int RESTART_CYCLES = 6;
+  localparam int JOIN_MARGIN = 4;
+
+  // A record to a message that holds more than this many bytes may close it, so a timer close
+  // waits for its slot in cycle 6
+  localparam int HOLD_BYTES = 960;
+
   typedef byte unsigned byte_list_t[$];
 
   // Templates
@@ -90,6 +101,20 @@ package flow_model_pkg;
     endfunction
   endclass
 
+  // Timer
+
+  function automatic longint restart_edge(longint accepted, bit set_cycle);
+    return accepted + RESTART_CYCLES + longint'(set_cycle);
+  endfunction
+
+  // The timer expires at the timeout's last tick after the restart. A restart on a tick edge
+  // does not count that tick. Cycles are counted as in reset_end, the cycle of edge 26.
+  function automatic longint timer_expiry(longint reset_end, longint restart, int timeout);
+    longint first_tick;
+    first_tick = reset_end + ((restart - reset_end) / TICK_CYCLES + 1) * TICK_CYCLES;
+    return first_tick + longint'(timeout - 1) * TICK_CYCLES;
+  endfunction
+
   // Ones' complement arithmetic
 
   function automatic int unsigned ones_add(int unsigned sum, int unsigned value);
@@ -400,7 +425,8 @@ package flow_model_pkg;
     return failures;
   endfunction
 
-  // Runs the worked examples in case_directory and the set, close and sequence_number cases below.
+  // Runs the worked examples in case_directory and the set, close, sequence_number and timer
+  // cases below.
   // Returns the number of failures.
   function automatic int self_check(string case_directory);
     record_list_t records;
@@ -486,6 +512,16 @@ package flow_model_pkg;
     failures += expect_value("flush: messages", plan.size(), 2);
     if (plan.size() == 2)
       failures += expect_value("flush: second sequence_number", plan[1].sequence_number, 7);
+
+    // timer windows of a one-tick timeout, edges counted from the rise of the core reset
+    failures += expect_value("timer: restart edge", restart_edge(1044, 0), 1050);
+    failures += expect_value("timer: restart before a tick", timer_expiry(26, restart_edge(1043, 0), 1), 1050);
+    failures += expect_value("timer: restart on a tick", timer_expiry(26, restart_edge(1044, 0), 1), 2074);
+    failures += expect_value("timer: restart after a tick", timer_expiry(26, restart_edge(1045, 0), 1), 2074);
+    failures += expect_value("timer: set header", timer_expiry(26, restart_edge(1043, 1), 1), 2074);
+    failures += expect_value("timer: two ticks", timer_expiry(26, restart_edge(1043, 0), 2), 2074);
+    failures += expect_value("timer: two ticks on a tick", timer_expiry(26, restart_edge(1044, 0), 2), 3098);
+    failures += expect_value("timer: last joining edge", timer_expiry(26, restart_edge(1043, 0), 1) - JOIN_MARGIN, 1046);
     return failures;
   endfunction
 
diff --git a/tb/flow_bench_pkg.sv b/tb/flow_bench_pkg.sv
index 6497a76..17eab99 100644
--- a/tb/flow_bench_pkg.sv
+++ b/tb/flow_bench_pkg.sv
@@ -12,9 +12,6 @@ package flow_bench_pkg;
   // word may see either state, because the interface leaves that race open.
   localparam int RACE_WINDOW = 64;
 
-  // Port-to-close jitter allowed around an inactivity timeout, in core cycles
-  localparam int TIMER_SLACK = 3;
-
   // Core cycles for an inject reset to reach the core side of the export queues
   localparam int INJECT_RESET_MARGIN = 16;
 
@@ -73,6 +70,7 @@ package flow_bench_pkg;
     int stream;
     int serial;
     longint not_before;
+    int take_wait;
     longint cycle;
   endclass
 
@@ -96,7 +94,7 @@ package flow_bench_pkg;
     int messages;
     bit has_last;
     message_layout last_layout;
-    longint last_accept;
+    longint last_restart;
     longint last_seen;
     int last_stream0_out;
   endclass
@@ -111,6 +109,8 @@ package flow_bench_pkg;
     longint cycle;
     realtime accept_time;
     int epoch;
+    int take_wait;
+    longint restart;
     int stream0_index;
     template_version stream0_template;
     bit stream0_collector_valid;
@@ -146,6 +146,10 @@ package flow_bench_pkg;
     bit stream0_since_token;
     int last_version_seen;
     bit strict_timer;
+    int last_number;
+    int last_epoch;
+    longint last_cycle;
+    longint expiries[$];
 
     function new(int index);
       this.index = index;
@@ -154,6 +158,9 @@ package flow_bench_pkg;
       stream0_since_token = 0;
       last_version_seen = -1;
       strict_timer = 0;
+      last_number = -1;
+      last_epoch = -1;
+      last_cycle = -1;
     endfunction
 
     function int depth(int stream);
@@ -231,6 +238,7 @@ package flow_bench_pkg;
     byte unsigned staging_bytes[SLICES][32];
     export_time_entry export_times[$];
     int core_epoch;
+    longint reset_end[int];
     longint inject_reset_cycle;
     int inject_resets;
     int header_serial;
@@ -255,10 +263,14 @@ package flow_bench_pkg;
     realtime accept_time[longint];
 
     // Where each record was found, for runs that check an exact outcome: the number of its
-    // collector's message, its place in that message, and the acceptance cycles of the
-    // header and template versions it carries
+    // collector's message, its place in that message, the number of its message on the
+    // export bus, and the acceptance cycles of the header and template versions it carries
     int placed_message[longint];
     int placed_index[longint];
+    int placed_arrival[longint];
+
+    // Edges that end a cycle in which a slot in cycle 6 may close a message, by hold_key()
+    bit close_held[longint];
     longint placed_header[longint];
     longint placed_template[longint];
     int unsigned placed_export_time[longint];
@@ -410,7 +422,7 @@ package flow_bench_pkg;
     // Accepted words
 
     function void accept_word(int stream, logic [255:0] data, logic [15:0] meta, int serial,
-                              longint cycle);
+                              longint cycle, int take_wait = 0);
       int kind;
       int opcode;
       int slice;
@@ -458,6 +470,7 @@ package flow_bench_pkg;
       record.cycle = cycle;
       record.accept_time = $realtime;
       record.epoch = core_epoch;
+      record.take_wait = take_wait;
       record.stream0_index = -1;
       if (stream == 0) begin
         version = template_at(slice, number, cycle);
@@ -512,6 +525,71 @@ package flow_bench_pkg;
       end
     endfunction
 
+    // Timer ticks
+
+    function void core_release(longint first_edge);
+      reset_end[core_epoch] = first_edge + RESET_END_EDGE - 1;
+    endfunction
+
+    // The first tick edge after a cycle
+    function longint next_tick(longint cycle);
+      return timer_expiry(reset_end[core_epoch], cycle, 1);
+    endfunction
+
+    // A record takes the extra set header cycle when its template number differs from the
+    // collector's previous record, and as the first record after a reset or after a template
+    // write to the slice.
+    function bit takes_set_cycle(collector_state state, record_item record);
+      template_version history[$];
+      if (state.last_epoch != record.epoch || state.last_number != record.template_number)
+        return 1;
+      for (int t = 0; t < TEMPLATES; t++) begin
+        history = templates[record.slice*TEMPLATES+t];
+        foreach (history[i])
+          if (history[i].cycle > state.last_cycle && history[i].cycle < record.cycle)
+            return 1;
+      end
+      return 0;
+    endfunction
+
+    static function longint hold_key(int slice, longint cycle);
+      return cycle * SLICES + slice;
+    endfunction
+
+    // A timer that expires at an edge closes in the cycle after it, or a cycle later for each
+    // slot in cycle 6 that may close a message. When both collectors of a slice expire at the
+    // same tick edge, collector 0 closes first and collector 1 in the next cycle that is free.
+    // Each cycle of delay keeps a record accepted one edge later. Collector 0's message leaves
+    // first, so its expiry is known here, and the slots are those of records already seen.
+    function int join_margin(collector_state state, longint expiry);
+      collector_state first;
+      int slice;
+      int turns;
+      longint close_edge;
+      slice = state.index / COLLECTORS;
+      turns = 1;
+      if (state.index % COLLECTORS != 0) begin
+        first = collectors[state.index - state.index % COLLECTORS];
+        if (first.strict_timer)
+          foreach (first.expiries[i])
+            if (first.expiries[i] == expiry)
+              turns = 2;
+      end
+      close_edge = expiry;
+      for (int turn = 0; turn < turns; turn++)
+        do
+          close_edge++;
+        while (close_held.exists(hold_key(slice, close_edge)));
+      return JOIN_MARGIN + 1 - int'(close_edge - expiry);
+    endfunction
+
+    // A record that waited to be taken counts as accepted that many edges later.
+    static function string acceptance(record_item record);
+      if (record.take_wait == 0)
+        return $sformatf("accepted at cycle %0d", record.cycle);
+      return $sformatf("accepted at cycle %0d and taken %0d cycles late", record.cycle, record.take_wait);
+    endfunction
+
     // Record status
 
     // Valid template versions that a record may have used; sets status.
@@ -808,7 +886,7 @@ package flow_bench_pkg;
     function void justify_close(header_version version, record_item next_record,
                                 template_version next_version, string where);
       collector_state state;
-      longint gap;
+      longint expiry;
       state = collectors[version.collector];
       if (next_record != null && !version.last_layout.fits(next_version.id, next_version.length)) begin
         if (version.last_layout.needs_set_header(next_version.id) && version.last_layout.sets >= SET_LIMIT)
@@ -833,10 +911,11 @@ package flow_bench_pkg;
         end
       if (version.timeout != 0) begin
         if (state.strict_timer && next_record != null) begin
-          gap = next_record.cycle - version.last_accept;
-          if (gap < version.timeout - TIMER_SLACK)
-            fail($sformatf("collector %0d.%0d %s: closed by no flush, size or set count, and the next record came %0d cycles after the last (timeout %0d)",
-                           version.collector / COLLECTORS, version.collector % COLLECTORS, where, gap, version.timeout));
+          expiry = timer_expiry(reset_end[version.epoch], version.last_restart, version.timeout);
+          if (next_record.cycle + next_record.take_wait <= expiry - join_margin(state, expiry))
+            fail($sformatf("collector %0d.%0d %s: closed by no flush, size or set count, but the next record was %s and the timer restarted at %0d expires at %0d (timeout %0d ticks)",
+                           version.collector / COLLECTORS, version.collector % COLLECTORS, where,
+                           acceptance(next_record), version.last_restart, expiry, version.timeout));
         end
         timer_closes++;
         return;
@@ -870,8 +949,10 @@ package flow_bench_pkg;
       int wrong;
       bit loss_possible;
       longint latest_accept;
-      longint gap;
+      longint expiry;
       string where;
+      bit set_cycle;
+      int open_bytes;
 
       messages++;
       if (bytes.size() <= HEADER_BYTES || bytes.size() > MESSAGE_LIMIT) begin
@@ -978,14 +1059,42 @@ package flow_bench_pkg;
                       $sformatf("message %0d", messages_per_collector[version.collector] - 1));
 
       // timer inside the message
-      if (state.strict_timer && version.timeout != 0)
-        for (int i = 1; i < hits.size(); i++) begin
-          gap = hits[i].record.cycle - hits[i-1].record.cycle;
-          if (gap > version.timeout + TIMER_SLACK)
-            fail($sformatf("collector %0d.%0d %s: records %0d and %0d accepted %0d cycles apart share a message (timeout %0d)",
+      if (state.strict_timer) begin
+        layout = new();
+        foreach (hits[i]) begin
+          set_cycle = takes_set_cycle(state, hits[i].record);
+          hits[i].record.restart = restart_edge(hits[i].record.cycle + hits[i].record.take_wait, set_cycle);
+
+          // Slots that hold the slice's timer closes: the set header cycle one edge before the
+          // restart, and the record's own slot at the restart while its open message holds
+          // more than 960 bytes. A first record that closed the previous message by size in
+          // its own slot saw that message still open.
+          open_bytes = layout.bytes;
+          if (i == 0 && version.has_last && !version.last_layout.fits(hits[0].version.id, hits[0].version.length) &&
+              !version.last_layout.needs_set_header(hits[0].version.id))
+            open_bytes = version.last_layout.bytes;
+          if (set_cycle)
+            close_held[hold_key(version.collector / COLLECTORS, hits[i].record.restart - 1)] = 1;
+          if (open_bytes > HOLD_BYTES)
+            close_held[hold_key(version.collector / COLLECTORS, hits[i].record.restart)] = 1;
+          layout.add(hits[i].version.id, hits[i].version.length);
+
+          state.last_number = hits[i].record.template_number;
+          state.last_epoch = hits[i].record.epoch;
+          state.last_cycle = hits[i].record.cycle;
+        end
+        for (int i = 1; i < hits.size() && version.timeout != 0; i++) begin
+          expiry = timer_expiry(reset_end[version.epoch], hits[i-1].record.restart, version.timeout);
+          if (hits[i].record.cycle + hits[i].record.take_wait > expiry - join_margin(state, expiry))
+            fail($sformatf("collector %0d.%0d %s: records %0d and %0d share a message, but the second was %s and the timer restarted at %0d expired at %0d (timeout %0d ticks)",
                            version.collector / COLLECTORS, version.collector % COLLECTORS, where,
-                           hits[i-1].record.serial, hits[i].record.serial, gap, version.timeout));
+                           hits[i-1].record.serial, hits[i].record.serial, acceptance(hits[i].record),
+                           hits[i-1].record.restart, expiry, version.timeout));
         end
+        if (version.timeout != 0)
+          state.expiries.push_back(timer_expiry(reset_end[version.epoch], hits[hits.size()-1].record.restart,
+                                                version.timeout));
+      end
 
       // state for the next message
       layout = new();
@@ -996,6 +1105,7 @@ package flow_bench_pkg;
         seen_time[key(hits[i].record.stream, hits[i].record.serial)] = $realtime;
         placed_message[key(hits[i].record.stream, hits[i].record.serial)] = messages_per_collector[version.collector];
         placed_index[key(hits[i].record.stream, hits[i].record.serial)] = i;
+        placed_arrival[key(hits[i].record.stream, hits[i].record.serial)] = messages;
         placed_header[key(hits[i].record.stream, hits[i].record.serial)] = version.cycle;
         placed_template[key(hits[i].record.stream, hits[i].record.serial)] = hits[i].version.cycle;
         placed_export_time[key(hits[i].record.stream, hits[i].record.serial)] = get32(bytes, 46);
@@ -1004,7 +1114,7 @@ package flow_bench_pkg;
         fail($sformatf("collector %0d.%0d %s holds %0d sets, more than four",
                        version.collector / COLLECTORS, version.collector % COLLECTORS, where, layout.sets));
       version.last_layout = layout;
-      version.last_accept = hits[hits.size()-1].record.cycle;
+      version.last_restart = hits[hits.size()-1].record.restart;
       version.last_stream0_out = state.stream0_out;
       version.last_seen = now;
       version.has_last = 1;
diff --git a/tb/flow_exporter_tb.sv b/tb/flow_exporter_tb.sv
index 93d107a..1f4dd58 100644
--- a/tb/flow_exporter_tb.sv
+++ b/tb/flow_exporter_tb.sv
@@ -211,8 +211,10 @@ module flow_exporter_tb;
       core_resets++;
       core_ready_before = ready_sample;
     end
-    if (rst_core_n === 1'b1 && core_in_reset)
+    if (rst_core_n === 1'b1 && core_in_reset) begin
       core_in_reset = 0;
+      board.core_release(core_cycle);
+    end
     if (core_release_watch) begin
       core_reset_edges++;
       if (!core_in_reset)
@@ -243,7 +245,7 @@ module flow_exporter_tb;
         word.cycle = core_cycle;
         holding[s] = 0;
         accepted[s]++;
-        board.accept_word(s, word.data, word.meta, word.serial, core_cycle);
+        board.accept_word(s, word.data, word.meta, word.serial, core_cycle, word.take_wait);
         if (accept_log_on && s == accept_log_stream)
           accept_log.push_back(core_cycle);
       end
@@ -441,6 +443,7 @@ module flow_exporter_tb;
     word.meta = meta;
     word.serial = -1;
     word.not_before = 0;
+    word.take_wait = 0;
     word.cycle = -1;
     return word;
   endfunction
@@ -641,6 +644,48 @@ module flow_exporter_tb;
       @(negedge clk_core);
   endtask
 
+  // A word that must be accepted exactly at the given cycle
+  task automatic send_at(string what, int stream, stream_word word, longint cycle);
+    word.not_before = cycle;
+    send(stream, word);
+    while (word.cycle < 0)
+      @(negedge clk_core);
+    if (word.cycle != cycle)
+      board.fail($sformatf("%s: word %0d of stream %0d offered for cycle %0d was accepted at cycle %0d",
+                           what, word.serial, stream, cycle, word.cycle));
+  endtask
+
+  // A record for an exact acceptance edge. take_wait is the number of cycles that the slice's
+  // round robin will take it late, for the scoreboard's timer checks.
+  function automatic stream_word planned_record(int stream, int slice, int collector, longint cycle, int take_wait,
+                                                int number = 0);
+    stream_word word;
+    word = record_word(stream, slice, collector, number);
+    word.stream = stream;
+    word.not_before = cycle;
+    word.take_wait = take_wait;
+    return word;
+  endfunction
+
+  // Words of several streams queued at once, so that two can be accepted at the same edge or
+  // one edge apart. Each stream's words must be listed in order.
+  task automatic send_planned(string what, stream_word words [$]);
+    bit waiting;
+    foreach (words[i])
+      send(words[i].stream, words[i]);
+    do begin
+      @(negedge clk_core);
+      waiting = 0;
+      foreach (words[i])
+        if (words[i].cycle < 0)
+          waiting = 1;
+    end while (waiting);
+    foreach (words[i])
+      if (words[i].cycle != words[i].not_before)
+        board.fail($sformatf("%s: word %0d of stream %0d offered for cycle %0d was accepted at cycle %0d",
+                             what, words[i].serial, words[i].stream, words[i].not_before, words[i].cycle));
+  endtask
+
   task automatic wait_seen(int stream, int serial, real limit_ns, output bit seen);
     realtime start;
     start = $realtime;
@@ -722,6 +767,20 @@ module flow_exporter_tb;
                            what, first.stream, first.serial, second.stream, second.serial, a, b));
   endfunction
 
+  // The message that holds the first record left the export bus before the one that holds
+  // the second
+  function automatic void expect_left_before(string what, stream_word first, stream_word second);
+    int a;
+    int b;
+    if (message_of(what, first) < 0 || message_of(what, second) < 0)
+      return;
+    a = board.placed_arrival[word_key(first)];
+    b = board.placed_arrival[word_key(second)];
+    if (a >= b)
+      board.fail($sformatf("%s: the message of record %0d.%0d left as message %0d of the bus, not before that of record %0d.%0d (message %0d)",
+                           what, first.stream, first.serial, a, second.stream, second.serial, b));
+  endfunction
+
   // Records of one collector in exactly this order
   function automatic void expect_order(string what, stream_word records[$]);
     int message;
@@ -1127,7 +1186,7 @@ module flow_exporter_tb;
 
     send_template(3, 0, 32'hffff_ffff, 32, 8'h30);
     send_header(3, 0, 0);
-    send_header(3, 1, 30);
+    send_header(3, 1, 1);
     wait_all_idle();
     wait_core(50);
     ready_mode = READY_LOW;
@@ -1138,11 +1197,13 @@ module flow_exporter_tb;
     wait_core(1500);
 
     // An expired timer waits for the other half, and a record that comes first joins the
-    // open message.
+    // open message. The expiry is taken from the later restart of a set header, so the timer
+    // has expired either way.
     timed[0] = record_word(0, 3, 1, 0);
     send(0, timed[0]);
-    wait_core(100);
+    wait_stream_idle(0);
     timed[1] = record_word(0, 3, 1, 0);
+    timed[1].not_before = board.next_tick(restart_edge(timed[0].cycle, 1)) + 16;
     send(0, timed[1]);
 
     // The first flush closes collector 0's message at once, and its drain waits. The second
@@ -1204,6 +1265,51 @@ module flow_exporter_tb;
     closes_checked.push_back('{"records behind the one that waited", held, behind[1], 1});
   endtask
 
+  // A record that joins while the expired timer waits for the other half restarts the timer,
+  // so once the half is free the message stays open until that record's own expiry. The
+  // held message must have left the bus well before then, or the case shows nothing.
+  task automatic timer_restart_against_drain();
+    stream_word restarted [4];
+    stream_word held;
+    longint expiry;
+    bit seen;
+
+    ready_mode = READY_LOW;
+    for (int i = 0; i < 89; i++)
+      send_record(0, 3, 1, 0);
+    held = record_word(0, 3, 1, 0);
+    send(0, held);
+    send_flush(3, 1);
+    wait_all_idle();
+    wait_core(1500);
+
+    restarted[0] = record_word(0, 3, 1, 0);
+    send(0, restarted[0]);
+    wait_stream_idle(0);
+    expiry = board.next_tick(restart_edge(restarted[0].cycle, 1));
+    restarted[1] = record_word(0, 3, 1, 0);
+    send_at("closes", 0, restarted[1], expiry + 10);
+    expiry = board.next_tick(restart_edge(restarted[1].cycle, 0));
+    wait_core(10);
+    ready_mode = READY_HIGH;
+    wait_seen(0, held.serial, 2000.0, seen);
+    if (!seen || core_cycle > expiry - 100)
+      board.fail($sformatf("closes: the held message left at cycle %0d, too late for a timer that expires at %0d",
+                           core_cycle, expiry));
+
+    restarted[2] = record_word(0, 3, 1, 0);
+    send_at("closes", 0, restarted[2], expiry - JOIN_MARGIN);
+    expiry = board.next_tick(restart_edge(restarted[2].cycle, 0));
+    restarted[3] = record_word(0, 3, 1, 0);
+    send_at("closes", 0, restarted[3], expiry - JOIN_MARGIN + 1);
+    settle();
+    send_flush(3, 1);
+    settle();
+    closes_checked.push_back('{"record after the expiry while the timer waits for the other half", restarted[0], restarted[1], 1});
+    closes_checked.push_back('{"timer restarted by that record, next record at the last joining edge", restarted[1], restarted[2], 1});
+    closes_checked.push_back('{"timer restarted by that record, next record at the first closing edge", restarted[2], restarted[3], 0});
+  endtask
+
   // Back-to-back closes and a close that waits behind another collector's drain
   task automatic run_closes();
     int close_delays [4] = '{0, 3, 8, 20};
@@ -1260,6 +1366,7 @@ module flow_exporter_tb;
       settle();
     end
     closes_against_drain();
+    timer_restart_against_drain();
     finish_and_drain();
     foreach (closes_checked[k])
       if (closes_checked[k].same)
@@ -1503,49 +1610,298 @@ module flow_exporter_tb;
       board.fail("no inject reset caught a message on the bus");
   endtask
 
-  // Timer expiry and flush in the same and adjacent cycles as an append
+  // Pairs of records whose messages the timer_flush run checks at its end, and pairs whose
+  // messages must leave the export bus in this order
+  message_pair_t timer_checked [$];
+  message_pair_t timer_ordered [$];
+
+  // Exact windows on collector 0 of a slice that one stream feeds alone. A lead record opens
+  // a message, the previous record joins it and restarts the timer one edge before, on or one
+  // edge after a tick, and the next record comes at the last edge that joins the message or
+  // at the first that finds it closed. Templates 0 and 1 alternate where a record is to take
+  // the set header cycle.
+  task automatic timer_windows(string what, int stream, int slice, int timeout, bit previous_set, bit next_set);
+    string places [3] = '{"one edge before a tick", "on a tick", "one edge after a tick"};
+    stream_word lead;
+    stream_word previous;
+    stream_word next;
+    longint tick;
+    longint expiry;
+    string label;
+    int number;
+
+    number = 0;
+    tick = board.next_tick(core_cycle + 40);
+    for (int place = 0; place < 3; place++)
+      for (int joins = 1; joins >= 0; joins--) begin
+        lead = record_word(stream, slice, 0, number);
+        send_at(what, stream, lead, tick - 20);
+        if (previous_set)
+          number = 1 - number;
+        previous = record_word(stream, slice, 0, number);
+        send_at(what, stream, previous, tick + place - 1 - RESTART_CYCLES - previous_set);
+        if (next_set)
+          number = 1 - number;
+        next = record_word(stream, slice, 0, number);
+        expiry = tick + (place == 0 ? timeout - 1 : timeout) * TICK_CYCLES;
+        send_at(what, stream, next, expiry - JOIN_MARGIN + 1 - joins);
+        // The label is formatted apart, since Verilator cannot take $sformatf inside the pattern.
+        label = $sformatf("%s: timeout of %0d ticks, restart %s, previous record %s a set header, next record %s one at the %s edge",
+                          what, timeout, places[place], previous_set ? "with" : "without",
+                          next_set ? "with" : "without", joins ? "last joining" : "first closing");
+        timer_checked.push_back('{label, previous, next, joins});
+
+        // the next lead a tick after the last record's timer has expired
+        tick = expiry + (timeout + 1) * TICK_CYCLES;
+      end
+  endtask
+
+  // Slice 2 with a timeout of one tick on both collectors, fed by stream 1 for collector 1
+  // and stream 2 for collector 0. Stream 2 is always the last taken before a pair, so of two
+  // records accepted at the same edge the round robin takes stream 1 first and the record on
+  // stream 2 a cycle late. A previous record taken late restarts its timer on the tick
+  // instead of one edge before it, and a next record taken late has its last joining edge
+  // one edge earlier.
+  task automatic late_take_windows();
+    string late_places [3] = '{"the tick minus 3", "the last joining edge", "the first closing edge"};
+    longint late_offsets [3] = '{-3, TICK_CYCLES - JOIN_MARGIN, TICK_CYCLES - JOIN_MARGIN + 1};
+    stream_word words [$];
+    stream_word lead [2];
+    stream_word previous [2];
+    stream_word next [2];
+    stream_word rival;
+    longint tick;
+    string label;
+
+    tick = board.next_tick(core_cycle + 40);
+
+    // previous records on both streams at the same edge, restarting one edge before the tick
+    // and, taken late, on it
+    for (int place = 0; place < 3; place++) begin
+      lead[1] = planned_record(1, 2, 1, tick - 20, 0);
+      lead[0] = planned_record(2, 2, 0, tick - 19, 0);
+      previous[1] = planned_record(1, 2, 1, tick - RESTART_CYCLES - 1, 0);
+      previous[0] = planned_record(2, 2, 0, tick - RESTART_CYCLES - 1, 1);
+      next[1] = planned_record(1, 2, 1, tick - JOIN_MARGIN + (place == 1 ? 1 : 0), 0);
+      next[0] = planned_record(2, 2, 0, tick + late_offsets[place], 0);
+      words = '{lead[1], lead[0], previous[1], previous[0], next[1], next[0]};
+      send_planned("timer_flush", words);
+      label = $sformatf("timer_flush: collector 2.0, previous record taken a cycle late restarting on a tick, next record at %s",
+                        late_places[place]);
+      timer_checked.push_back('{label, previous[0], next[0], place < 2});
+      label = $sformatf("timer_flush: collector 2.1, previous record taken first restarting before a tick, next record at the %s edge",
+                        place == 1 ? "first closing" : "last joining");
+      timer_checked.push_back('{label, previous[1], next[1], place != 1});
+      tick += 3 * TICK_CYCLES;
+    end
+
+    // a next record to collector 0 taken late behind one to collector 1 at the same edge
+    for (int joins = 1; joins >= 0; joins--) begin
+      lead[1] = planned_record(1, 2, 1, tick - 20, 0);
+      lead[0] = planned_record(2, 2, 0, tick - 19, 0);
+      previous[0] = planned_record(2, 2, 0, tick - RESTART_CYCLES - 1, 0);
+      rival = planned_record(1, 2, 1, tick - JOIN_MARGIN - joins, 0);
+      next[0] = planned_record(2, 2, 0, tick - JOIN_MARGIN - joins, 1);
+      words = '{lead[1], lead[0], previous[0], rival, next[0]};
+      send_planned("timer_flush", words);
+      label = $sformatf("timer_flush: collector 2.0, next record accepted at the expiry edge minus %0d and taken a cycle late",
+                        JOIN_MARGIN + joins);
+      timer_checked.push_back('{label, previous[0], next[0], joins});
+      label = $sformatf("timer_flush: collector 2.1, record taken first at the expiry edge minus %0d, beside a late one to collector 0",
+                        JOIN_MARGIN + joins);
+      timer_checked.push_back('{label, lead[1], rival, 1});
+      tick += 3 * TICK_CYCLES;
+    end
+    while (core_cycle < tick - 2 * TICK_CYCLES + 40)
+      @(negedge clk_core);
+  endtask
+
+  // Slice 3 with a timeout of two ticks on both collectors, fed by stream 3 for collector 0
+  // and stream 0 for collector 1. Both restart between the same pair of ticks, collector 0
+  // one edge after the first of them, so both expire at the same edge. Collector 0 closes
+  // first and collector 1 a cycle later, so collector 1 keeps a record accepted at the
+  // expiry edge minus 3, a record to collector 0 at that edge opens the next message, and
+  // collector 0's message leaves first.
+  task automatic shared_expiry_windows();
+    stream_word words [$];
+    stream_word lead [2];
+    stream_word previous [2];
+    stream_word next [2];
+    longint tick;
+    longint expiry;
+    string label;
+
+    tick = board.next_tick(core_cycle + 320);
+    for (int joins = 1; joins >= 0; joins--) begin
+      expiry = tick + 2 * TICK_CYCLES;
+      lead[0] = planned_record(3, 3, 0, tick - 300, 0);
+      previous[0] = planned_record(3, 3, 0, tick - RESTART_CYCLES + 1, 0);
+      lead[1] = planned_record(0, 3, 1, tick + 300, 0);
+      previous[1] = planned_record(0, 3, 1, tick + 500, 0);
+      next[1] = planned_record(0, 3, 1, expiry - JOIN_MARGIN + 2 - joins, 0);
+      words = '{lead[0], previous[0], lead[1], previous[1], next[1]};
+      if (!joins) begin
+        next[0] = planned_record(3, 3, 0, expiry - JOIN_MARGIN + 1, 0);
+        words.push_back(next[0]);
+      end
+      send_planned("timer_flush", words);
+      label = $sformatf("timer_flush: both collectors of slice 3 expiring together, record to collector 1 at the expiry edge minus %0d",
+                        joins ? 3 : 2);
+      timer_checked.push_back('{label, previous[1], next[1], joins});
+      if (!joins)
+        timer_checked.push_back('{"timer_flush: both collectors of slice 3 expiring together, record to collector 0 at the expiry edge minus 3",
+                                  previous[0], next[0], 0});
+      label = $sformatf("timer_flush: both collectors of slice 3 expiring together, collector 0's message first (record to collector 1 at the expiry edge minus %0d)",
+                        joins ? 3 : 2);
+      timer_ordered.push_back('{label, previous[0], previous[1], 1});
+      tick = expiry + 3 * TICK_CYCLES;
+    end
+    while (core_cycle < expiry + 2 * TICK_CYCLES + 40)
+      @(negedge clk_core);
+  endtask
+
+  // Slices 0 and 1 with a timeout of one tick on collector 0 and none on collector 1, whose
+  // message a flush closes after each trial so that it leaves first. Collector 0's previous
+  // record restarts the timer one edge before the tick, so the timer expires at the tick. A
+  // record to collector 1 accepted 5 edges before the tick puts a slot in cycle 6 in the
+  // cycle after it when it takes the set header cycle (slice 0), or when collector 1's
+  // message holds more than 960 bytes (slice 1). That slot holds the timer's close for a
+  // cycle, so collector 0's next record still joins at the tick minus 3.
+  task automatic close_hold_windows();
+    int other_offsets [4] = '{5, 5, 4, 5};
+    bit other_sets [4] = '{1, 1, 1, 0};
+    int next_offsets [4] = '{3, 2, 3, 3};
+    int next_waits [4] = '{0, 0, 1, 0};
+    int fill_numbers [4] = '{3, 3, 2, 3};
+    int fill_bytes [4] = '{961, 961, 960, 961};
+    int full_offsets [4] = '{5, 5, 5, 4};
+    int full_next_offsets [4] = '{3, 2, 3, 3};
+    stream_word words [$];
+    stream_word previous [2];
+    stream_word other [2];
+    stream_word next [2];
+    stream_word fill;
+    stream_word flush;
+    longint tick;
+    string label;
+    int number;
+
+    number = 0;
+    tick = board.next_tick(core_cycle + 400);
+    for (int trial = 0; trial < 4; trial++) begin
+      words.delete();
+
+      // Collector 1.1 filled to 960 or 961 bytes: 27 records of 32 bytes, then a set header
+      // and one record of 30 or 31 bytes. The first record is alone, as its set header cycle
+      // would hold the next one.
+      fill = planned_record(0, 1, 1, tick - 310, 0, 1);
+      words.push_back(fill);
+      for (int i = 1; i < 27; i++)
+        words.push_back(planned_record(0, 1, 1, tick - 301 + i, 0, 1));
+      words.push_back(planned_record(0, 1, 1, tick - 250, 0, fill_numbers[trial]));
+
+      // leads, and previous records restarting one edge before the tick
+      for (int slice = 0; slice < 2; slice++) begin
+        words.push_back(planned_record(slice == 0 ? 1 : 3, slice, 0, tick - 20, 0));
+        previous[slice] = planned_record(slice == 0 ? 1 : 3, slice, 0, tick - RESTART_CYCLES - 1, 0);
+        words.push_back(previous[slice]);
+      end
+
+      // Records to collector 1 next to the expiry, then collector 0's next records. A next
+      // record one edge behind a set header cycle waits a cycle in the slice.
+      if (other_sets[trial])
+        number = 1 - number;
+      other[0] = planned_record(2, 0, 1, tick - other_offsets[trial], 0, number);
+      other[1] = planned_record(0, 1, 1, tick - full_offsets[trial], 0, fill_numbers[trial]);
+      next[0] = planned_record(1, 0, 0, tick - next_offsets[trial], next_waits[trial]);
+      next[1] = planned_record(3, 1, 0, tick - full_next_offsets[trial], 0);
+      words.push_back(other[0]);
+      words.push_back(other[1]);
+      words.push_back(next[0]);
+      words.push_back(next[1]);
+      for (int slice = 1; slice >= 0; slice--) begin
+        flush = flush_word(slice, 1);
+        flush.stream = 0;
+        flush.not_before = tick + 100 + 2 * (1 - slice);
+        words.push_back(flush);
+      end
+      send_planned("timer_flush", words);
+
+      label = $sformatf("timer_flush: collector 0.0 expiring at a tick, record to collector 0.1 at the tick minus %0d %s the set header cycle, next record at the tick minus %0d%s",
+                        other_offsets[trial], other_sets[trial] ? "with" : "without", next_offsets[trial],
+                        next_waits[trial] > 0 ? " waiting a cycle behind it" : "");
+      timer_checked.push_back('{label, previous[0], next[0], trial == 0});
+      label = $sformatf("timer_flush: collector 1.0 expiring at a tick, record to collector 1.1 with %0d bytes open at the tick minus %0d, next record at the tick minus %0d",
+                        fill_bytes[trial], full_offsets[trial], full_next_offsets[trial]);
+      timer_checked.push_back('{label, previous[1], next[1], trial == 0});
+      label = $sformatf("timer_flush: collector 1.1, record at the tick minus %0d joining its message of %0d bytes",
+                        full_offsets[trial], fill_bytes[trial]);
+      timer_checked.push_back('{label, fill, other[1], 1});
+      tick += 2 * TICK_CYCLES;
+    end
+    while (core_cycle < tick - TICK_CYCLES + 40)
+      @(negedge clk_core);
+  endtask
+
+  // Timer windows, flushes next to appends and to the expiry, and a core reset in mid-count
   task automatic run_timer_flush();
-    stream_word first_records [$];
-    stream_word second_records [$];
-    bit same_message [$];
     stream_word flush_record;
     stream_word word;
-    stream_word previous_word;
-    int timer_gaps [6] = '{0, 27, 28, 10, 28, 28};
-    int timer_templates [6] = '{0, 0, 0, 1, 1, 1};
-    bit timer_joins [6] = '{0, 1, 0, 1, 1, 0};
-    longint previous;
-    int timeout;
+    stream_word lost;
+    stream_word previous;
+    stream_word next;
+    string label;
+    longint tick;
+    longint moved;
+    realtime start;
     power_on();
     send_export_time(32'h0bad_cafe);
-    for (int slice = 4; slice < 6; slice++) begin
+    for (int slice = 4; slice < 8; slice++) begin
       send_template(slice, 0, rng.mask_of(12), 12, 8'(slice * 16));
       send_template(slice, 1, rng.mask_of(24), 24, 8'(slice * 16 + 1));
       send_template(slice, 2, rng.mask_of(6), 6, 8'(slice * 16 + 2));
+      send_header(slice, 0, slice < 6 ? 1 : 2);
+      board.collectors[slice*COLLECTORS].strict_timer = 1;
     end
-    send_header(4, 0, 40);
     send_header(4, 1, 0);
-    send_header(5, 0, 25);
     send_header(5, 1, 0);
+    for (int slice = 2; slice < 4; slice++) begin
+      send_template(slice, 0, rng.mask_of(12), 12, 8'(slice * 16));
+      for (int c = 0; c < COLLECTORS; c++) begin
+        send_header(slice, c, slice - 1);
+        board.collectors[slice*COLLECTORS+c].strict_timer = 1;
+      end
+    end
+    for (int slice = 0; slice < 2; slice++) begin
+      send_template(slice, 0, rng.mask_of(12), 12, 8'(slice * 16 + 8));
+      send_header(slice, 0, 1);
+      send_header(slice, 1, 0);
+      for (int c = 0; c < COLLECTORS; c++)
+        board.collectors[slice*COLLECTORS+c].strict_timer = 1;
+    end
+    send_template(0, 1, rng.mask_of(12), 12, 8'h09);
+    send_template(1, 1, rng.mask_of(32), 32, 8'h19);
+    send_template(1, 2, rng.mask_of(30), 30, 8'h1a);
+    send_template(1, 3, rng.mask_of(31), 31, 8'h1b);
     wait_all_idle();
     wait_core(50);
 
-    // gaps around the timeout on one collector
-    timeout = 40;
-    board.collectors[4*COLLECTORS+0].strict_timer = 1;
-    word = record_word(0, 4, 0, 0);
-    send(0, word);
-    wait_accepted(0, word.serial);
-    previous = core_cycle;
-    for (int pass = 0; pass < 2; pass++)
-      for (int gap = timeout - 4; gap <= timeout + 4; gap++) begin
-        word = record_word(0, 4, 0, pass == 0 ? 0 : 2);
-        word.not_before = previous + gap;
-        send(0, word);
-        wait_accepted(0, word.serial);
-        previous = core_cycle;
-      end
-    wait_core(3 * timeout);
+    // timeouts of one and two ticks, previous and next record with and without a set header
+    fork
+      timer_windows("timer_flush", 0, 4, 1, 0, 0);
+      timer_windows("timer_flush", 1, 5, 1, 1, 1);
+      timer_windows("timer_flush", 2, 6, 2, 0, 1);
+      timer_windows("timer_flush", 3, 7, 2, 1, 0);
+    join
+
+    // records taken late behind the round robin, and two collectors expiring together
+    fork
+      late_take_windows();
+      shared_expiry_windows();
+    join
+
+    // timer closes held by a slot in cycle 6 that may close the other collector's message
+    close_hold_windows();
 
     // flush next to appends on one stream and racing another
     send_record(0, 4, 1, 0);
@@ -1573,51 +1929,28 @@ module flow_exporter_tb;
     serve_last(0, 4, 1, 0);
     flush_record = record_word(1, 4, 1, 0);
     send_at_once(flush_word(4, 1), flush_record);
-    first_records.push_back(served);
-    second_records.push_back(flush_record);
-    same_message.push_back(1);
+    timer_checked.push_back('{"timer_flush: flush and record in one cycle after stream 0", served, flush_record, 1});
     settle();
     serve_last(1, 4, 1, 0);
     flush_record = record_word(1, 4, 1, 0);
     send_at_once(flush_word(4, 1), flush_record);
-    first_records.push_back(served);
-    second_records.push_back(flush_record);
-    same_message.push_back(0);
+    timer_checked.push_back('{"timer_flush: flush and record in one cycle after stream 1", served, flush_record, 0});
     settle();
     send_flush(4, 1);
 
-    // A timeout of 25 closes the message unless the next record comes within 27 cycles of the
-    // last one, or within 28 when the last one needed a set header (template 1 after 0).
-    word = record_word(0, 5, 0, 0);
-    send(0, word);
-    wait_core(200);
-    for (int i = 0; i < 6; i++) begin
-      previous_word = word;
-      word = record_word(0, 5, 0, timer_templates[i]);
-      if (i > 0)
-        word.not_before = previous_word.cycle + timer_gaps[i];
-      send(0, word);
-      wait_all_idle();
-      if (i > 0) begin
-        first_records.push_back(previous_word);
-        second_records.push_back(word);
-        same_message.push_back(timer_joins[i]);
-      end
-    end
-    wait_core(100);
-
     // a flush landing on the timer's expiry
     for (int delta = -2; delta <= 2; delta++) begin
-      word = record_word(0, 5, 0, 0);
-      send(0, word);
-      wait_accepted(0, word.serial);
-      word = flush_word(5, 0);
-      word.not_before = core_cycle + 25 + delta;
+      tick = board.next_tick(core_cycle + 16);
+      send_at("timer_flush", 0, record_word(0, 4, 0, 0), tick + 10);
+      word = flush_word(4, 0);
+      word.not_before = tick + TICK_CYCLES - RESTART_CYCLES + delta;
       send(0, word);
-      wait_core(80);
+      wait_all_idle();
+      wait_core(40);
     end
 
-    // flush and timer while the other half drains
+    // Flush and timer while the other half drains. Collector 5.0's last record restarts the
+    // timer before a tick while the record ahead of it has just closed a full message.
     for (int i = 0; i < 41; i++)
       send_record(0, 5, 1, 1);
     for (int i = 0; i < 3; i++)
@@ -1627,15 +1960,68 @@ module flow_exporter_tb;
       send_record(0, 5, 1, 0);
     settle();
     send_flush(5, 1);
-    for (int i = 0; i < 42; i++)
-      send_record(0, 5, 0, 1);
+    tick = board.next_tick(core_cycle + 100);
+    for (int i = 0; i < 41; i++) begin
+      word = record_word(0, 5, 0, 1);
+      word.not_before = i == 0 ? tick - 80 : 0;
+      send(0, word);
+    end
+    send_at("timer_flush", 0, record_word(0, 5, 0, 1), tick - 28);
     wait_core(300);
+
+    // Core reset in mid-count, about half a tick away from the old ticks. The open message and
+    // its timer are lost, and the windows then follow the ticks of the new reset.
+    start = $realtime;
+    while (board.outstanding_records(core_cycle) > 0 && $realtime - start < 10000.0)
+      wait_core(100);
+    tick = board.next_tick(core_cycle + 16);
+    lost = record_word(0, 4, 0, 0);
+    send_at("timer_flush", 0, lost, tick + 100);
+    while (core_cycle < tick + 400)
+      @(negedge clk_core);
+    core_reset_pulse(40.0);
+    wait_ready(400);
+    moved = (board.reset_end[board.core_epoch] - board.reset_end[board.core_epoch-1]) % TICK_CYCLES;
+    $display("timer_flush: the core reset moved the ticks by %0d cycles", moved);
+    if (moved < 100 || moved > TICK_CYCLES - 100)
+      board.fail($sformatf("timer_flush: the core reset moved the ticks by %0d cycles, too close to the old ones", moved));
+    send_template(4, 0, rng.mask_of(12), 12, 8'h40);
+    send_template(4, 1, rng.mask_of(24), 24, 8'h41);
+    send_header(4, 0, 1);
+    wait_all_idle();
+
+    // The first record after the reset takes the set header cycle, so its restart falls on the
+    // tick and the next record still joins a tick later.
+    tick = board.next_tick(core_cycle + 60);
+    previous = record_word(0, 4, 0, 0);
+    send_at("timer_flush", 0, previous, tick - RESTART_CYCLES - 1);
+    next = record_word(0, 4, 0, 0);
+    send_at("timer_flush", 0, next, tick + TICK_CYCLES - JOIN_MARGIN);
+    timer_checked.push_back('{"timer_flush: first record after a core reset restarting on a tick, next record at the last joining edge",
+                              previous, next, 1});
+    timer_windows("timer_flush after a core reset", 0, 4, 1, 0, 0);
+
+    // So does the first record after a template write to the slice, even with the template
+    // number unchanged.
+    for (int joins = 1; joins >= 0; joins--) begin
+      tick = board.next_tick(core_cycle + 60);
+      send_template(4, 2, rng.mask_of(6), 6, 8'h42);
+      previous = record_word(0, 4, 0, 0);
+      send_at("timer_flush", 0, previous, tick - RESTART_CYCLES - 1);
+      next = record_word(0, 4, 0, 0);
+      send_at("timer_flush", 0, next, tick + TICK_CYCLES - JOIN_MARGIN + 1 - joins);
+      label = $sformatf("timer_flush: first record after a template write restarting on a tick, next record at the %s edge",
+                        joins ? "last joining" : "first closing");
+      timer_checked.push_back('{label, previous, next, joins});
+    end
     finish_and_drain();
-    foreach (first_records[i])
-      if (same_message[i])
-        expect_same_message("timer_flush", first_records[i], second_records[i]);
+    foreach (timer_checked[k])
+      if (timer_checked[k].same)
+        expect_same_message(timer_checked[k].what, timer_checked[k].first, timer_checked[k].second);
       else
-        expect_later_message("timer_flush", first_records[i], second_records[i]);
+        expect_later_message(timer_checked[k].what, timer_checked[k].first, timer_checked[k].second);
+    foreach (timer_ordered[k])
+      expect_left_before(timer_ordered[k].what, timer_ordered[k].first, timer_ordered[k].second);
   endtask
 
   // Results of packet_against_record: the record, and the packet whose version it must carry
@@ -2165,7 +2551,7 @@ module flow_exporter_tb;
       for (int t = 0; t < 8; t++)
         send_template(i, t, rng.mask_of(default_lengths[t]), default_lengths[t], 8'(i * 16 + t + 1));
       for (int c = 0; c < COLLECTORS; c++) begin
-        timeouts[i*COLLECTORS+c] = rng.chance(40) ? 40 + rng.below(300) : 0;
+        timeouts[i*COLLECTORS+c] = rng.chance(40) ? 1 + rng.below(3) : 0;
         send_header(i, c, timeouts[i*COLLECTORS+c]);
         collector_template[i*COLLECTORS+c] = rng.below(8);
       end
@@ -2186,6 +2572,12 @@ module flow_exporter_tb;
         1: send_export_time(rng.next());
         2: send_header(slice, collector, timeouts[slice*COLLECTORS+collector]);
         3: ready_percent = 30 + rng.below(71);
+        4: begin
+          // a pause of up to two ticks, so that timers expire
+          generators(0);
+          wait_core(rng.below(2 * TICK_CYCLES));
+          generators(1);
+        end
         default: ;
       endcase
     end
