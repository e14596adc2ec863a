--- a/tb/cce_tb_tracker.sv
+++ b/tb/cce_tb_tracker.sv
@@ -9,7 +9,10 @@
   localparam int VALID_GROUPS = BANKS * GROUPS_PER_BANK;
   localparam int UNIFORM_LANE = 0;
   localparam int PRBS_TABLE = 1 << 16;
-  localparam int MAX_CANDIDATES = 256;
+  localparam int MAX_CANDIDATES = 4096;
+  localparam int PIPE_SLACK = 8;
+  localparam int BACKLOG_RUN = 3;
+  localparam longint NO_LAG = -(64'sd1 << 40);
   localparam int IDLE_LATENCY = 14;
   localparam int SCAN_BEHIND_MARK = 6;
 
@@ -25,6 +28,18 @@
     mark_t items [$];
   endclass
 
+  // A late scan update waiting for later updates of its bank
+  typedef struct packed {
+    logic [GROUP_BITS-1:0] group;
+    int                    bank;
+    int                    late;
+    int                    step;
+    int                    backlog;
+    longint                lag_low;
+    longint                lag_high;
+    longint                shown;
+  } late_visit_t;
+
   // One possible state of a group, with the marks of each lane it holds
   class candidate;
     group_state_t state;
@@ -73,6 +88,8 @@
     int                    next_round;
     int                    reload;
     longint                event_seen;
+    longint                lag_low;
+    longint                backlog_seen;
     longint                event_times [$];
     bit                    missing_reported;
     int                    fast_decreases;
@@ -104,6 +121,8 @@
       next_round = 0;
       reload = 0;
       event_seen = 0;
+      lag_low = NO_LAG;
+      backlog_seen = 0;
       event_times.delete();
       missing_reported = 1'b0;
       fast_decreases = 0;
@@ -202,6 +221,13 @@
     int           first_events;
     int           fast_groups;
     longint       slice_start [SLICES];
+    longint       bank_low [BANKS];
+    longint       bank_high [BANKS];
+    late_visit_t  late_visits [$];
+    longint       idle_start [SLICES];
+    bit           stream_valid [SLICES];
+    int           valid_run [SLICES];
+    longint       backlog [SLICES];
 
     function new();
       for (int g = 0; g < GROUPS; g++)
@@ -250,12 +276,14 @@
       fast_groups = 0;
       foreach (slice_start[s])
         slice_start[s] = 0;
+      clear_lags();
     endfunction
 
     function void set_cfg(cfg_t config_in_force);
       cfg = config_in_force;
       changing = 1'b0;
       round_cycles = GROUPS_PER_BANK * (int'(cfg.scan_interval) + 1);
+      clear_lags();
     endfunction
 
     // While a register is on its way both values are accepted
@@ -268,6 +296,117 @@
       return (timing_tolerance > 0) ? timing_tolerance : round_cycles / 3;
     endfunction
 
+    // A bank drops a scan step that falls due while three are held, as when its update queue has no room (rule 3
+    // of the bank pipeline), and every dropped step delays all its later visits. The lag of a bank is the delay of its
+    // scan against the undelayed schedule. An update shows an upper bound of the lag at its visit, as it may have
+    // waited in a queue, and a lower bound, as it waited no longer than its stream has been valid. A visit later
+    // than the margin is judged once a later update of its bank, shown on an idle stream, gives the lag exactly,
+    // or a round after it was shown, against the largest lag that the bank's updates allow. The lag can grow only
+    // while the queue holds at least BACKLOG_RUN updates, which keeps the slice's stream valid for as many cycles,
+    // so the growth is also capped by the cycles that the stream spent in such runs.
+    function void clear_lags();
+      foreach (bank_low[b])
+        bank_low[b] = NO_LAG;
+      foreach (bank_high[b])
+        bank_high[b] = NO_LAG;
+      late_visits.delete();
+      foreach (stream_valid[s])
+        stream_valid[s] = 1'b0;
+      foreach (valid_run[s])
+        valid_run[s] = 0;
+      foreach (groups[g])
+        groups[g].lag_low = NO_LAG;
+    endfunction
+
+    // Note where each run of valid cycles on a stream starts, and count the cycles of long runs
+    function void note_stream(int slice, bit valid, longint now);
+      if (valid && !stream_valid[slice])
+        idle_start[slice] = now;
+      stream_valid[slice] = valid;
+      valid_run[slice] = valid ? valid_run[slice] + 1 : 0;
+      if (valid_run[slice] == BACKLOG_RUN)
+        backlog[slice] += BACKLOG_RUN;
+      else if (valid_run[slice] > BACKLOG_RUN)
+        backlog[slice]++;
+    endfunction
+
+    function int bank_index(logic [GROUP_BITS-1:0] group);
+      return slice_of(group) * BANKS_PER_SLICE + bank_of(group);
+    endfunction
+
+    // Judge a late visit against the lags of its bank
+    function string judge_late(late_visit_t visit);
+      string text;
+      int grown;
+      grown = (visit.lag_low == NO_LAG) ? 0 : int'(visit.lag_high - visit.lag_low);
+      if (grown > visit.backlog + PIPE_SLACK)
+        grown = visit.backlog + PIPE_SLACK;
+      if (visit.late <= tolerance() + late_margin + grown)
+        return "";
+      text = $sformatf("scan update of group %04h shown at cycle %0d is %0d cycles late", visit.group, visit.shown,
+                       visit.late);
+      return {text, $sformatf(", and dropped scan steps explain at most %0d of them", grown)};
+    endfunction
+
+    // Take the lag bounds of one update, then judge the late visits of its bank that they settle
+    function string note_lag(logic [GROUP_BITS-1:0] group, longint shown, int step, longint now);
+      late_visit_t kept [$];
+      late_visit_t visit;
+      longint high;
+      longint low;
+      string text;
+      string problem;
+      int bank;
+      bank = bank_index(group);
+      high = shown - longint'(step) * longint'(round_cycles / GROUPS_PER_BANK);
+      low = (stream_valid[slice_of(group)] ? idle_start[slice_of(group)] : shown) -
+            longint'(step) * longint'(round_cycles / GROUPS_PER_BANK) - PIPE_SLACK;
+      if (low > bank_low[bank])
+        bank_low[bank] = low;
+      bank_high[bank] = high;
+      problem = "";
+      foreach (late_visits[i]) begin
+        visit = late_visits[i];
+        if (visit.bank == bank && visit.step <= step && high < visit.lag_high)
+          visit.lag_high = high;
+        if (visit.bank == bank && high - low <= PIPE_SLACK || now - visit.shown > round_cycles) begin
+          text = judge_late(visit);
+          if (text != "" && problem == "")
+            problem = text;
+        end else
+          kept.push_back(visit);
+      end
+      late_visits = kept;
+      return problem;
+    endfunction
+
+    // Judge every late visit still open, at the end of a test
+    function string judge_open_visits();
+      string text;
+      foreach (late_visits[i]) begin
+        text = judge_late(late_visits[i]);
+        if (text != "")
+          return text;
+      end
+      late_visits.delete();
+      return "";
+    endfunction
+
+    // Largest delay that dropped steps may have added since the last update of a group
+    function int lag_allowance(group_tracker tracker, longint now);
+      int bank;
+      longint grown;
+      bank = bank_index(tracker.group);
+      if (tracker.lag_low == NO_LAG || bank_high[bank] == NO_LAG)
+        return round_cycles;
+      grown = bank_high[bank] - tracker.lag_low;
+      if (stream_valid[slice_of(tracker.group)])
+        grown += now - idle_start[slice_of(tracker.group)];
+      if (grown > backlog[slice_of(tracker.group)] - tracker.backlog_seen + PIPE_SLACK)
+        grown = backlog[slice_of(tracker.group)] - tracker.backlog_seen + PIPE_SLACK;
+      return int'(grown);
+    endfunction
+
     function void set_uniform(logic [GROUP_BITS-1:0] group);
       groups[group].uniform = 1'b1;
     endfunction
@@ -422,6 +561,8 @@
       bit done;
       bit sent;
       string problem;
+      string text;
+      late_visit_t late_visit;
       mark_t mark;
 
       tracker = groups[update.group];
@@ -432,9 +573,25 @@
       if (tracker.events > (first_interval ? 0 : 1) && timing_check) begin
         expected = (tracker.reload + 1) * round_cycles;
         interval = int'(shown - tracker.event_seen);
-        if (interval < expected - tolerance() || interval > expected + tolerance() + late_margin)
+        if (interval < expected - tolerance())
           problem = $sformatf("scan update of group %04h %0d cycles after the last, expected %0d (reload %0d)",
                               update.group, interval, expected, tracker.reload);
+        else if (interval > expected + tolerance() + late_margin) begin
+          late_visit.group = update.group;
+          late_visit.bank = bank_index(update.group);
+          late_visit.late = interval - expected;
+          late_visit.step = GROUPS_PER_BANK * tracker.next_round + index_of(update.group);
+          late_visit.backlog = int'(backlog[slice_of(update.group)] - tracker.backlog_seen);
+          late_visit.lag_low = tracker.lag_low;
+          late_visit.lag_high = -NO_LAG;
+          late_visit.shown = shown;
+          late_visits.push_back(late_visit);
+        end
+      end
+      if (timing_check) begin
+        text = note_lag(update.group, shown, GROUPS_PER_BANK * tracker.next_round + index_of(update.group), shown);
+        if (problem == "")
+          problem = text;
       end
 
       prbs = prbs_at(slice_of(update.group), bank_of(update.group),
@@ -508,6 +665,8 @@
 
       tracker.events++;
       tracker.event_seen = shown;
+      tracker.lag_low = bank_low[bank_index(update.group)];
+      tracker.backlog_seen = backlog[slice_of(update.group)];
       tracker.event_times.push_back(shown);
       tracker.missing_reported = 1'b0;
       tracker.reload = int'(15'(cfg.rate_period + (prbs & cfg.dither)));
@@ -613,7 +772,9 @@
       string text;
       bit stuck;
       settle_until(now);
-      text = "";
+      text = judge_open_visits();
+      if (text != "")
+        return text;
       foreach (active_list[i]) begin
         tracker = groups[active_list[i]];
         kept.delete();
@@ -646,7 +807,8 @@
         tracker = groups[g];
         if (tracker.events <= (first_interval ? 0 : 1) || tracker.missing_reported)
           continue;
-        due = tracker.event_seen + longint'(tracker.reload + 1) * round_cycles + tolerance() + late_margin;
+        due = tracker.event_seen + longint'(tracker.reload + 1) * round_cycles + tolerance() + late_margin +
+              lag_allowance(tracker, now);
         if (now > due) begin
           tracker.missing_reported = 1'b1;
           return $sformatf("scan update of group %04h missing: last at cycle %0d, reload %0d, due by %0d",
--- a/tb/cce_tb.sv
+++ b/tb/cce_tb.sv
@@ -453,6 +453,7 @@
         shown_at[s] = cycle;
       valid_seen[s] = rate_valid[s];
       data_seen[s] = data;
+      model.note_stream(s, rate_valid[s], cycle);
       rate_ready[s] = !hold[s] && (ready_percent >= 100 || urand(1, 100) <= ready_percent);
     end
   endfunction
