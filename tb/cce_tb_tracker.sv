// Provins-CCE bench group tracker

package cce_tb_tracker;

  import cce_pkg::*;
  import cce_model::*;

  localparam int GROUPS = 1 << GROUP_BITS;
  localparam int VALID_GROUPS = BANKS * GROUPS_PER_BANK;
  localparam int UNIFORM_LANE = 0;
  localparam int PRBS_TABLE = 1 << 16;
  localparam int MAX_CANDIDATES = 256;
  localparam int IDLE_LATENCY = 14;
  localparam int SCAN_BEHIND_MARK = 6;

  typedef struct packed {
    longint                accepted;
    logic [7:0]            port;
    logic [BYTES_BITS-1:0] bytes;
    logic [QUEUE_BITS-1:0] queue;
  } mark_t;

  // Marks of one port for one group, in the order the port took them
  class mark_lane;
    mark_t items [$];
  endclass

  // One possible state of a group, with the marks of each lane it holds
  class candidate;
    group_state_t state;
    int           applied [MARK_PORTS];
    mark_t        fast_mark;

    function new();
      state = initial_state();
      foreach (applied[l])
        applied[l] = 0;
      fast_mark = '0;
    endfunction

    function candidate copy();
      candidate twin;
      twin = new();
      twin.state = state;
      foreach (applied[l])
        twin.applied[l] = applied[l];
      twin.fast_mark = fast_mark;
      return twin;
    endfunction

    function bit same(candidate other);
      if (state != other.state)
        return 1'b0;
      foreach (applied[l])
        if (applied[l] != other.applied[l])
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

  class group_tracker;
    logic [GROUP_BITS-1:0] group;
    bit                    uniform;
    mark_t                 uniform_mark;
    bit                    uniform_set;
    mark_lane              lanes [MARK_PORTS];
    candidate              cands [$];
    candidate              snapshot [$];
    int                    reading;
    bit                    read_open;
    longint                snapshot_seen;
    int                    events;
    int                    next_round;
    int                    reload;
    longint                event_seen;
    longint                event_times [$];
    bit                    missing_reported;
    int                    fast_decreases;
    bit                    prompt_fast;
    longint                fast_seen;
    int                    kind_count [4];
    update_t               history [$];

    function new(logic [GROUP_BITS-1:0] group_id);
      group = group_id;
      uniform = 1'b0;
      foreach (lanes[l])
        lanes[l] = new();
      reset();
    endfunction

    function void reset();
      candidate first;
      first = new();
      foreach (lanes[l])
        lanes[l].items.delete();
      cands.delete();
      cands.push_back(first);
      snapshot.delete();
      reading = 0;
      read_open = 1'b0;
      snapshot_seen = 0;
      events = 0;
      next_round = 0;
      reload = 0;
      event_seen = 0;
      event_times.delete();
      missing_reported = 1'b0;
      fast_decreases = 0;
      prompt_fast = 1'b0;
      fast_seen = 0;
      foreach (kind_count[k])
        kind_count[k] = 0;
      uniform_set = 1'b0;
      history.delete();
    endfunction

    function int pending();
      int total;
      total = 0;
      foreach (lanes[l])
        total += lanes[l].items.size();
      return total;
    endfunction

    // Count the marks of a lane accepted at or before a cycle
    function int count_until(int lane, longint limit);
      int count;
      count = 0;
      while (count < lanes[lane].items.size() && lanes[lane].items[count].accepted <= limit)
        count++;
      return count;
    endfunction

    // States the group takes while a group read is on its way to the bank
    function void keep_for_read();
      if (read_open)
        foreach (cands[i])
          snapshot.push_back(cands[i].copy());
    endfunction

    function void add_unique(ref candidate list [$], input candidate item);
      foreach (list[i])
        if (list[i].same(item))
          return;
      list.push_back(item);
    endfunction

    // Drop marks that every candidate holds, unless a group read still needs them
    function void compact();
      int held;
      if (reading > 0)
        return;
      foreach (lanes[l]) begin
        held = lanes[l].items.size();
        foreach (cands[i])
          if (cands[i].applied[l] < held)
            held = cands[i].applied[l];
        if (held == 0)
          continue;
        repeat (held)
          void'(lanes[l].items.pop_front());
        foreach (cands[i])
          cands[i].applied[l] -= held;
      end
    endfunction
  endclass

  class engine_tracker;
    group_tracker groups [GROUPS];
    cfg_t         cfg;
    cfg_t         cfg_next;
    bit           changing;
    int           round_cycles;
    logic [PRBS_BITS-1:0] prbs_table [BANKS][PRBS_TABLE];
    int           prbs_filled [BANKS];
    bit           active [GROUPS];
    int           active_list [$];

    // Limits of the order freedom, in cycles
    int           exclude_margin;
    int           visit_window;
    int           read_margin;
    int           settle_age;
    int           max_branches;
    int           candidate_limit;
    bit           timing_check;
    bit           first_interval;
    int           timing_tolerance;
    int           late_margin;
    bit           timers_strict;

    // Figures
    int           fast_count;
    longint       latency_sum;
    int           latency_max;
    int           latency_min;
    int           last_latency;
    int           candidates_max;
    int           update_count;
    int           event_count;
    int           first_events;
    int           fast_groups;
    longint       slice_start [SLICES];

    function new();
      for (int g = 0; g < GROUPS; g++)
        groups[g] = new(GROUP_BITS'(g));
      foreach (active[g])
        active[g] = 1'b0;
      foreach (prbs_filled[b])
        prbs_filled[b] = 0;
      exclude_margin = 8;
      visit_window = 1000;
      read_margin = 64;
      settle_age = 1200;
      max_branches = 20000;
      candidate_limit = MAX_CANDIDATES;
      changing = 1'b0;
      timing_check = 1'b1;
      first_interval = 1'b1;
      timing_tolerance = 0;
      late_margin = 0;
      timers_strict = 1'b1;
      clear_figures();
    endfunction

    function void clear_figures();
      fast_count = 0;
      latency_sum = 0;
      latency_max = 0;
      latency_min = 1 << 30;
      last_latency = 0;
      candidates_max = 0;
      update_count = 0;
      event_count = 0;
    endfunction

    // Start of a core epoch: every group back to its initial state
    function void reset_epoch(cfg_t config_in_force);
      cfg = config_in_force;
      changing = 1'b0;
      round_cycles = GROUPS_PER_BANK * (int'(cfg.scan_interval) + 1);
      foreach (groups[g])
        groups[g].reset();
      foreach (active[g])
        active[g] = 1'b0;
      active_list.delete();
      first_events = 0;
      fast_groups = 0;
      foreach (slice_start[s])
        slice_start[s] = 0;
    endfunction

    function void set_cfg(cfg_t config_in_force);
      cfg = config_in_force;
      changing = 1'b0;
      round_cycles = GROUPS_PER_BANK * (int'(cfg.scan_interval) + 1);
    endfunction

    // While a register is on its way both values are accepted
    function void begin_change(cfg_t config_to_come);
      cfg_next = config_to_come;
      changing = 1'b1;
    endfunction

    function int tolerance();
      return (timing_tolerance > 0) ? timing_tolerance : round_cycles / 3;
    endfunction

    function void set_uniform(logic [GROUP_BITS-1:0] group);
      groups[group].uniform = 1'b1;
    endfunction

    // PRBS state after scan step n of a bank, n counting from 1. No run reaches the end of the table.
    function logic [PRBS_BITS-1:0] prbs_at(int slice, int bank, int step);
      int b;
      b = slice * BANKS_PER_SLICE + bank;
      if (step < 0 || step >= PRBS_TABLE)
        return '0;
      if (prbs_filled[b] == 0) begin
        prbs_table[b][0] = prbs_seed(slice, bank);
        prbs_filled[b] = 1;
      end
      while (prbs_filled[b] <= step) begin
        prbs_table[b][prbs_filled[b]] = prbs_advance(prbs_table[b][prbs_filled[b] - 1], LFSR_STEPS);
        prbs_filled[b]++;
      end
      return prbs_table[b][step];
    endfunction

    function string add_mark(int port, mark_record_t record, longint accepted);
      logic [GROUP_BITS-1:0] group;
      group_tracker tracker;
      mark_t mark;
      int lane;
      group = flow_group(record.key);
      tracker = groups[group];
      mark.accepted = accepted;
      mark.port = 8'(port);
      mark.bytes = record.bytes;
      mark.queue = record.queue;
      lane = tracker.uniform ? UNIFORM_LANE : port;
      tracker.lanes[lane].items.push_back(mark);
      if (!active[group]) begin
        active[group] = 1'b1;
        active_list.push_back(int'(group));
      end
      if (tracker.uniform) begin
        if (!tracker.uniform_set) begin
          tracker.uniform_mark = mark;
          tracker.uniform_set = 1'b1;
        end else if (tracker.uniform_mark.bytes != mark.bytes || tracker.uniform_mark.queue != mark.queue) begin
          return $sformatf("bench: group %04h is uniform but got a mark with other bytes or queue", group);
        end
      end
      return "";
    endfunction

    function string describe(group_tracker tracker);
      string text;
      int shown;
      text = $sformatf("%0d candidate(s), %0d mark(s) pending", tracker.cands.size(), tracker.pending());
      shown = 0;
      foreach (tracker.lanes[l])
        foreach (tracker.lanes[l].items[k])
          if (shown < 4) begin
            text = {text, $sformatf(" [port %0d at %0d, %0d bytes]", tracker.lanes[l].items[k].port,
                                    tracker.lanes[l].items[k].accepted, tracker.lanes[l].items[k].bytes)};
            shown++;
          end
      if (tracker.cands.size() > 0)
        text = {text, "; model state ", state_text(tracker.cands[0].state)};
      return text;
    endfunction

    // Fast decrease seen on a rate stream
    function string observe_fast(update_t update, longint shown);
      group_tracker tracker;
      candidate next [$];
      candidate trial;
      update_t predicted;
      update_t sample;
      mark_t mark;
      bit sample_set;
      string problem;
      tracker = groups[update.group];
      sample_set = 1'b0;
      problem = "";
      foreach (tracker.cands[i]) begin
        if (!tracker.cands[i].state.b.quiet)
          continue;
        for (int l = 0; l < MARK_PORTS; l++) begin
          if (tracker.cands[i].applied[l] >= tracker.lanes[l].items.size())
            continue;
          mark = tracker.lanes[l].items[tracker.cands[i].applied[l]];
          if (mark.accepted > shown - exclude_margin)
            continue;
          for (int c = 0; c < (changing ? 2 : 1); c++) begin
            trial = tracker.cands[i].copy();
            void'(apply_mark(trial.state, update.group, mark.bytes, mark.queue, c == 0 ? cfg : cfg_next, predicted));
            trial.applied[l]++;
            trial.fast_mark = mark;
            if (!sample_set) begin
              sample = predicted;
              sample_set = 1'b1;
            end
            if (predicted == update)
              tracker.add_unique(next, trial);
          end
        end
      end
      if (next.size() > candidates_max)
        candidates_max = next.size();
      if (next.size() > candidate_limit) begin
        next = next[0:candidate_limit-1];
        problem = $sformatf("bench: group %04h has more than %0d possible states", update.group, candidate_limit);
      end
      if (next.size() == 0) begin
        if (!sample_set)
          return $sformatf("unexpected fast decrease (%s): no quiet state with a pending mark; %s",
                           update_text(update), describe(tracker));
        return $sformatf("fast decrease mismatch: got %s, expected %s; %s", update_text(update),
                         update_text(sample), describe(tracker));
      end
      tracker.cands = next;
      tracker.keep_for_read();
      tracker.compact();
      tracker.fast_decreases++;
      if (tracker.fast_decreases == 1)
        fast_groups++;
      // The acceptance edge ends cycle 0, so a value seen right after edge n is in cycle n + 1
      last_latency = int'(shown - next[0].fast_mark.accepted) + 1;
      tracker.prompt_fast = (last_latency == IDLE_LATENCY);
      tracker.fast_seen = shown;
      fast_count++;
      latency_sum += last_latency;
      if (last_latency > latency_max)
        latency_max = last_latency;
      if (last_latency < latency_min)
        latency_min = last_latency;
      return problem;
    endfunction

    // Scan event seen on a rate stream: every mark that may come before it is tried
    function string observe_event(update_t update, longint shown);
      group_tracker tracker;
      candidate next [$];
      candidate trial;
      update_t predicted;
      update_t sample;
      cfg_t visit_cfg;
      logic [PRBS_BITS-1:0] prbs;
      int low [MARK_PORTS];
      int high [MARK_PORTS];
      int pick [MARK_PORTS];
      int forced;
      int branches;
      int expected;
      int interval;
      bit sample_set;
      bit done;
      bit sent;
      string problem;
      mark_t mark;

      tracker = groups[update.group];
      problem = "";

      // Check the visit falls when the timers say, within a third of a round unless a test sets the margin. A test
      // whose update queues hold the scan back allows late visits a further late_margin.
      if (tracker.events > (first_interval ? 0 : 1) && timing_check) begin
        expected = (tracker.reload + 1) * round_cycles;
        interval = int'(shown - tracker.event_seen);
        if (interval < expected - tolerance() || interval > expected + tolerance() + late_margin)
          problem = $sformatf("scan update of group %04h %0d cycles after the last, expected %0d (reload %0d)",
                              update.group, interval, expected, tracker.reload);
      end

      prbs = prbs_at(slice_of(update.group), bank_of(update.group),
                     GROUPS_PER_BANK * tracker.next_round + index_of(update.group) + 1);
      branches = 0;
      sample_set = 1'b0;
      foreach (tracker.cands[i]) begin
        for (int l = 0; l < MARK_PORTS; l++) begin
          forced = tracker.count_until(l, shown - visit_window - 1);
          low[l] = (forced > tracker.cands[i].applied[l]) ? forced : tracker.cands[i].applied[l];
          high[l] = tracker.count_until(l, shown - exclude_margin);
          if (high[l] < low[l])
            high[l] = low[l];
          if (tracker.cands[i].state.b.quiet)
            high[l] = low[l];
          pick[l] = low[l];
        end
        if (tracker.cands[i].state.b.quiet) begin
          done = 1'b0;
          for (int l = 0; l < MARK_PORTS; l++)
            if (low[l] > tracker.cands[i].applied[l])
              done = 1'b1;
          if (done)
            continue;
        end
        done = 1'b0;
        while (!done) begin
          branches++;
          if (branches > max_branches)
            return $sformatf("bench: group %04h has too many orders to try", update.group);
          for (int c = 0; c < (changing ? 2 : 1); c++) begin
            trial = tracker.cands[i].copy();
            for (int l = 0; l < MARK_PORTS; l++) begin
              for (int k = trial.applied[l]; k < pick[l]; k++) begin
                mark = tracker.lanes[l].items[k];
                void'(apply_mark(trial.state, update.group, mark.bytes, mark.queue, cfg, predicted));
              end
              trial.applied[l] = pick[l];
            end
            // Count the alpha timer down over the visits that sent no update, unless equal periods keep it with
            // the rate timer. An alpha event on such a visit would leave the marks around it unordered.
            visit_cfg = (c == 0) ? cfg : cfg_next;
            trial.state.b.rate_timer = '0;
            if (visit_cfg.alpha_period == visit_cfg.rate_period)
              trial.state.b.alpha_timer = '0;
            else if (int'(trial.state.b.alpha_timer) >= tracker.reload)
              trial.state.b.alpha_timer -= TIMER_BITS'(tracker.reload);
            else
              return $sformatf("bench: group %04h had an alpha event on a visit without an update", update.group);
            sent = apply_visit(trial.state, update.group, prbs, visit_cfg, predicted);
            if (!sample_set) begin
              sample = predicted;
              sample_set = 1'b1;
            end
            if (sent && predicted == update)
              tracker.add_unique(next, trial);
          end

          // Step to the next choice of marks
          done = 1'b1;
          for (int l = 0; l < MARK_PORTS; l++) begin
            if (pick[l] < high[l]) begin
              pick[l]++;
              done = 1'b0;
              break;
            end
            pick[l] = low[l];
          end
        end
      end

      tracker.events++;
      tracker.event_seen = shown;
      tracker.event_times.push_back(shown);
      tracker.missing_reported = 1'b0;
      tracker.reload = int'(15'(cfg.rate_period + (prbs & cfg.dither)));
      tracker.next_round += tracker.reload + 1;
      event_count++;
      if (tracker.events == 1) begin
        first_events++;
        if (slice_start[slice_of(update.group)] == 0 || shown < slice_start[slice_of(update.group)])
          slice_start[slice_of(update.group)] = shown;
      end
      if (next.size() == 0) begin
        if (!sample_set)
          return $sformatf("scan update mismatch: got %s, model has no candidate; %s", update_text(update),
                           describe(tracker));
        return $sformatf("scan update mismatch: got %s, expected %s; %s", update_text(update),
                         update_text(sample), describe(tracker));
      end
      if (next.size() > candidates_max)
        candidates_max = next.size();
      if (next.size() > candidate_limit) begin
        next = next[0:candidate_limit-1];
        problem = $sformatf("bench: group %04h has more than %0d possible states", update.group, candidate_limit);
      end
      tracker.cands = next;
      tracker.keep_for_read();
      tracker.compact();
      return problem;
    endfunction

    function string observe(update_t update, longint shown);
      group_tracker tracker;
      bit prompt;
      string problem;
      tracker = groups[update.group];
      update_count++;
      tracker.kind_count[update.kind]++;
      tracker.history.push_back(update);
      if (tracker.history.size() > 16)
        void'(tracker.history.pop_front());
      prompt = tracker.prompt_fast;
      tracker.prompt_fast = 1'b0;
      if (update.kind == 2'd3)
        return $sformatf("update of kind 3: %s", update_text(update));
      if (update.kind == KIND_FAST_DECREASE)
        return observe_fast(update, shown);

      // A scan step waits at I while a mark of its group is in R to W. Behind a fast decrease that met no queue
      // its update therefore leaves six or more cycles later, as both take the same stages from I to the port.
      problem = observe_event(update, shown);
      if (problem == "" && prompt && shown - tracker.fast_seen < SCAN_BEHIND_MARK)
        problem = $sformatf("scan update of group %04h %0d cycles behind its fast decrease of latency %0d, expected %0d or more",
                            update.group, shown - tracker.fast_seen, IDLE_LATENCY, SCAN_BEHIND_MARK);
      return problem;
    endfunction

    // Fold old marks into every candidate. A quiet candidate keeps them, as its update may still come.
    function void settle_group(group_tracker tracker, longint limit);
      candidate kept [$];
      update_t predicted;
      mark_t mark;
      bit blocked;
      foreach (tracker.cands[i]) begin
        blocked = 1'b0;
        for (int l = 0; l < MARK_PORTS && !blocked; l++) begin
          while (tracker.cands[i].applied[l] < tracker.lanes[l].items.size()) begin
            mark = tracker.lanes[l].items[tracker.cands[i].applied[l]];
            if (mark.accepted > limit)
              break;
            if (tracker.cands[i].state.b.quiet) begin
              blocked = 1'b1;
              break;
            end
            void'(apply_mark(tracker.cands[i].state, tracker.group, mark.bytes, mark.queue, cfg, predicted));
            tracker.cands[i].applied[l]++;
          end
        end
        tracker.add_unique(kept, tracker.cands[i]);
      end
      tracker.cands = kept;
      tracker.compact();
    endfunction

    function void settle(longint now);
      settle_until(now - settle_age);
    endfunction

    function void settle_until(longint limit);
      int survivors [$];
      foreach (active_list[i]) begin
        settle_group(groups[active_list[i]], limit);
        if (groups[active_list[i]].pending() > 0)
          survivors.push_back(active_list[i]);
        else
          active[active_list[i]] = 1'b0;
      end
      active_list = survivors;
    endfunction

    // Check at the end of traffic that every mark is held by a state that saw all its updates
    function string final_check(longint now);
      candidate kept [$];
      group_tracker tracker;
      string text;
      bit stuck;
      settle_until(now);
      text = "";
      foreach (active_list[i]) begin
        tracker = groups[active_list[i]];
        kept.delete();
        foreach (tracker.cands[c]) begin
          stuck = 1'b0;
          for (int l = 0; l < MARK_PORTS && !stuck; l++)
            if (tracker.cands[c].applied[l] < tracker.lanes[l].items.size()) begin
              text = $sformatf("group %04h: a mark of port %0d accepted at cycle %0d gave no fast decrease",
                               tracker.group, tracker.lanes[l].items[tracker.cands[c].applied[l]].port,
                               tracker.lanes[l].items[tracker.cands[c].applied[l]].accepted);
              stuck = 1'b1;
            end
          if (!stuck)
            kept.push_back(tracker.cands[c]);
        end
        if (kept.size() == 0)
          return text;
        tracker.cands = kept;
      end
      return "";
    endfunction

    // Scan updates that are overdue
    function string check_schedule(longint now);
      group_tracker tracker;
      longint due;
      if (!timing_check)
        return "";
      foreach (groups[g]) begin
        tracker = groups[g];
        if (tracker.events <= (first_interval ? 0 : 1) || tracker.missing_reported)
          continue;
        due = tracker.event_seen + longint'(tracker.reload + 1) * round_cycles + tolerance() + late_margin;
        if (now > due) begin
          tracker.missing_reported = 1'b1;
          return $sformatf("scan update of group %04h missing: last at cycle %0d, reload %0d, due by %0d",
                           tracker.group, tracker.event_seen, tracker.reload, due);
        end
      end
      return "";
    endfunction

    // Keep the candidates as they are when a group read starts
    function void begin_read(logic [GROUP_BITS-1:0] group);
      group_tracker tracker;
      tracker = groups[group];
      tracker.snapshot.delete();
      foreach (tracker.cands[i])
        tracker.snapshot.push_back(tracker.cands[i].copy());
      tracker.snapshot_seen = tracker.event_seen;
      tracker.reading++;
      tracker.read_open = 1'b1;
    endfunction

    // Close the read once it has its answer, as later states cannot be in it
    function void close_read(logic [GROUP_BITS-1:0] group);
      groups[group].read_open = 1'b0;
    endfunction

    // Compare a group read with every state the bank may have had when the read was issued
    function string check_read(logic [GROUP_BITS-1:0] group, logic [31:0] words [4], longint started,
                               longint finished, logic [3:0] read_mask = 4'b1111);
      group_tracker tracker;
      string text;
      tracker = groups[group];
      text = match_read(tracker, words, started, finished, read_mask);
      if (tracker.reading > 0)
        tracker.reading--;
      if (tracker.reading == 0) begin
        tracker.snapshot.delete();
        tracker.read_open = 1'b0;
      end
      tracker.compact();
      return text;
    endfunction

    function string match_read(group_tracker tracker, logic [31:0] words [4], longint started, longint finished,
                               logic [3:0] read_mask);
      logic [GROUP_BITS-1:0] group;
      group_state_t seen;
      group_state_t expected;
      group_state_t sample;
      candidate pool [$];
      candidate trial;
      update_t predicted;
      int low [MARK_PORTS];
      int high [MARK_PORTS];
      int pick [MARK_PORTS];
      int forced;
      int branches;
      int visits_low;
      int visits_high;
      int timer_low;
      int timer_high;
      bit sample_set;
      bit queue_ok;
      bit done;
      bit any;
      int lane;
      longint first;
      mark_t mark;

      group = tracker.group;
      seen = {words[3], words[2], words[1], words[0]};

      // Check the timers against the visits that can have passed
      if (read_mask[3] && cfg.alpha_period == cfg.rate_period && seen.b.alpha_timer != seen.b.rate_timer)
        return $sformatf("group read %04h: alpha_timer %0d and rate_timer %0d differ with equal periods", group,
                         seen.b.alpha_timer, seen.b.rate_timer);
      if (read_mask[3] && tracker.events > 0 && tracker.snapshot_seen == tracker.event_seen &&
          tracker.event_seen < started - 64) begin
        visits_low = int'((started - tracker.event_seen) / round_cycles) - 1;
        if (visits_low < 0 || !timers_strict)
          visits_low = 0;
        visits_high = int'((finished - tracker.event_seen + 64) / round_cycles) + 1;
        timer_high = tracker.reload - visits_low;
        timer_low = tracker.reload - visits_high;
        if (timer_low < 0)
          timer_low = 0;
        if (int'(seen.b.rate_timer) < timer_low || int'(seen.b.rate_timer) > timer_high)
          return $sformatf("group read %04h: rate_timer %0d outside %0d..%0d (reload %0d, last scan update at %0d)",
                           group, seen.b.rate_timer, timer_low, timer_high, tracker.reload, tracker.event_seen);
      end

      pool = tracker.cands;
      foreach (tracker.snapshot[i])
        pool.push_back(tracker.snapshot[i]);

      branches = 0;
      sample_set = 1'b0;
      foreach (pool[i]) begin
        for (int l = 0; l < MARK_PORTS; l++) begin
          forced = tracker.count_until(l, started - read_margin - 1);
          low[l] = (forced > pool[i].applied[l]) ? forced : pool[i].applied[l];
          high[l] = tracker.count_until(l, finished);
          if (high[l] < low[l])
            high[l] = low[l];
          pick[l] = low[l];
        end
        done = 1'b0;
        while (!done) begin
          branches++;
          if (branches > max_branches)
            return $sformatf("bench: group read %04h has too many mark orders to try", group);
          trial = pool[i].copy();

          // Apply the chosen marks in acceptance order
          queue_ok = 1'b1;
          any = 1'b0;
          forever begin
            lane = -1;
            first = 0;
            for (int l = 0; l < MARK_PORTS; l++)
              if (trial.applied[l] < pick[l] && (lane < 0 || tracker.lanes[l].items[trial.applied[l]].accepted < first)) begin
                lane = l;
                first = tracker.lanes[l].items[trial.applied[l]].accepted;
              end
            if (lane < 0)
              break;
            if (trial.state.b.quiet && !any) begin
              // Whichever lane went first gave the fast decrease, and only its queue differs
              queue_ok = 1'b0;
              for (int l = 0; l < MARK_PORTS; l++)
                if (trial.applied[l] < pick[l] && tracker.lanes[l].items[trial.applied[l]].queue == seen.a.queue)
                  queue_ok = 1'b1;
            end
            any = 1'b1;
            mark = tracker.lanes[lane].items[trial.applied[lane]];
            void'(apply_mark(trial.state, group, mark.bytes, mark.queue, cfg, predicted));
            trial.applied[lane]++;
          end
          if (!read_mask[1])
            queue_ok = 1'b1;
          expected = trial.state;
          expected.b.alpha_timer = seen.b.alpha_timer;
          expected.b.rate_timer = seen.b.rate_timer;
          if (queue_ok && pool[i].state.b.quiet && any)
            expected.a.queue = seen.a.queue;
          for (int w = 0; w < 4; w++)
            if (!read_mask[w])
              expected[32*w +: 32] = seen[32*w +: 32];
          if (!sample_set) begin
            sample = expected;
            sample_set = 1'b1;
          end
          if (queue_ok && expected == seen)
            return "";

          // Step to the next choice of marks
          done = 1'b1;
          for (int l = 0; l < MARK_PORTS; l++) begin
            if (pick[l] < high[l]) begin
              pick[l]++;
              done = 1'b0;
              break;
            end
            pick[l] = low[l];
          end
        end
      end
      return $sformatf("group read %04h mismatch: got %s; expected e.g. %s; %0d state(s) tried, %0d from the read's start; %s",
                       group, state_text(seen), state_text(sample), pool.size(), tracker.snapshot.size(),
                       describe(tracker));
    endfunction
  endclass

endpackage
