// Provins-CCE top-level testbench

module cce_tb;

  import cce_pkg::*;
  import cce_model::*;
  import cce_tb_tracker::*;

  localparam int APB_TIMEOUT = 3000;
  localparam int RESET_ACT = 8;
  localparam int LOAD_NONE = 0;
  localparam int LOAD_FULL = 1;
  localparam int LOAD_RANDOM = 2;
  localparam int LOAD_HOT = 3;
  localparam int LOAD_OWN = 4;
  localparam int PROBES_PER_BANK = 2;
  localparam int SLICE_SPREAD = 16;
  localparam int LIGHT_WAIT = 200;
  localparam int LIGHT_FAST = 200;
  localparam int SHORT_ONSET = 4096;
  localparam int SHORT_WINDOW = 2048;
  localparam int SHORT_INTERVAL = 2048;
  localparam int SHORT_VISIT_WINDOW = 600;
  localparam int SHORT_CANDIDATES = 4096;
  localparam logic [16:0] UNMAPPED [10] = '{17'h03000, 17'h03804, 17'h0FFFC, 17'h1B008, 17'h1F828, 17'h1F83C,
                                            17'h1F844, 17'h1F900, 17'h1FFFC, 17'h07FF0};

  // Design ports
  logic                                clk;
  logic                                rst_n;
  logic                                pclk;
  logic                                presetn;
  logic [MARK_PORTS-1:0]               mark_valid;
  logic [MARK_PORTS-1:0]               mark_ready;
  logic [MARK_PORTS*MARK_BITS-1:0]     mark_data;
  logic [RATE_STREAMS-1:0]             rate_valid;
  logic [RATE_STREAMS-1:0]             rate_ready;
  logic [RATE_STREAMS*UPDATE_BITS-1:0] rate_data;
  logic                                apb_psel;
  logic                                apb_penable;
  logic                                apb_pwrite;
  logic [16:0]                         apb_paddr;
  logic [31:0]                         apb_pwdata;
  logic [31:0]                         apb_prdata;
  logic                                apb_pready;
  logic                                apb_pslverr;
  logic                                scan_en;
  logic [SCAN_CHAINS-1:0]              scan_in;
  logic [SCAN_CHAINS-1:0]              scan_out;

  cce_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .mark_valid  (mark_valid),
    .mark_ready  (mark_ready),
    .mark_data   (mark_data),
    .rate_valid  (rate_valid),
    .rate_ready  (rate_ready),
    .rate_data   (rate_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string         test_name;
  int            seed;
  real           period_ns;
  longint        cycle = 0;
  longint        watchdog_limit = 100000;
  int            errors = 0;
  bit            stopping = 1'b0;
  bit            started = 1'b0;
  bit            core_live = 1'b0;
  int            core_low = 0;
  int            reset_act_seen = 0;
  longint        ready_rise = 0;
  int            trace_group = -1;
  longint        core_rise = 0;
  int            apb_low = 0;
  bit            apb_lock = 1'b0;
  longint        access_start = 0;
  engine_tracker model;
  cfg_regs_t     apb_regs;
  cfg_regs_t     core_regs;
  logic [CRC_BITS-1:0]   crc_inverse [CRC_BITS];
  logic [GROUP_BITS-1:0] walked [$];

  // Mark offers
  typedef struct packed {
    mark_record_t record;
    longint       not_before;
    int           tag;
  } offer_t;

  offer_t                offers [MARK_PORTS][$];
  offer_t                current [MARK_PORTS];
  logic [MARK_PORTS-1:0] ready_seen = '0;
  longint                accepted_at [int];
  int                    next_tag = 0;
  longint                accepted_total = 0;
  longint                accepted_port [MARK_PORTS];
  int                    load_mode = LOAD_NONE;
  int                    load_percent = 0;
  int                    bytes_max = 16'hFFFF;
  bit                    reserved [GROUPS];
  logic [KEY_BITS-1:0]   hot_keys [$];
  logic [BYTES_BITS-1:0] hot_bytes = '0;
  logic [QUEUE_BITS-1:0] hot_queue = '0;
  bit                    watch_ready_fall = 1'b0;
  bit                    busy_checked = 1'b0;
  bit                    ready_fell [MARK_PORTS];

  // Waits of held records and of fast decreases, judged under light load
  longint                raised_at [MARK_PORTS];
  bit                    wait_reported [MARK_PORTS];
  longint                offered_total = 0;
  int                    wait_limit = 0;
  int                    wait_max = 0;
  int                    waits_over = 0;
  int                    fast_limit = 0;
  int                    fasts_over = 0;

  // Groups owned by one port each, with bursts on the quiet probe groups
  logic [GROUP_BITS-1:0] filler_groups [MARK_PORTS][$];
  logic [GROUP_BITS-1:0] ready_probes [MARK_PORTS][$];
  logic [GROUP_BITS-1:0] burst_group [MARK_PORTS];
  int                    burst_left [MARK_PORTS];
  logic [QUEUE_BITS-1:0] queue_next [MARK_PORTS];
  bit                    probe [GROUPS];
  bit                    probe_queued [GROUPS];
  bit                    probe_armed [GROUPS];
  logic [QUEUE_BITS-1:0] probe_queue [GROUPS];
  longint                probe_seen [GROUPS];
  bit                    probing = 1'b0;
  int                    probe_checks [MARK_PORTS];

  // Rate streams
  logic [RATE_STREAMS-1:0] valid_seen = '0;
  logic [UPDATE_BITS-1:0]  data_seen [RATE_STREAMS];
  longint                  shown_at [RATE_STREAMS];
  bit                      hold [RATE_STREAMS];
  int                      ready_percent = 100;

  // Print nothing once the run is stopping, so that the stop line stays the last one
  function void phase(string text);
    if (!stopping)
      $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function void fail(string text);
    errors++;
    if (stopping)
      return;
    $display("BENCH FAIL: [%0d] %s: %s", cycle, test_name, text);
    if (errors >= 20)
      stop($sformatf("%s stopped after %0d errors", test_name, errors));
  endfunction

  function void stop(string text);
    $display("BENCH FAIL: %s", text);
    stopping = 1'b1;
    $finish;
  endfunction

  function void check(string text);
    if (text != "")
      fail(text);
  endfunction

  function int urand(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Invert the CRC on the low 24 key bits by Gauss-Jordan elimination, to build keys of a chosen group
  function void build_key_table();
    logic [CRC_BITS-1:0]   basis [CRC_BITS];
    logic [2*CRC_BITS-1:0] rows [CRC_BITS];
    logic [2*CRC_BITS-1:0] swap;
    logic [CRC_BITS-1:0]   zero;
    int pivot;
    zero = key_crc('0);
    for (int i = 0; i < CRC_BITS; i++)
      basis[i] = key_crc(KEY_BITS'(1) << i) ^ zero;
    for (int r = 0; r < CRC_BITS; r++) begin
      rows[r] = '0;
      for (int i = 0; i < CRC_BITS; i++)
        rows[r][CRC_BITS + i] = basis[i][r];
      rows[r][r] = 1'b1;
    end
    for (int i = 0; i < CRC_BITS; i++) begin
      pivot = -1;
      for (int r = i; r < CRC_BITS && pivot < 0; r++)
        if (rows[r][CRC_BITS + i])
          pivot = r;
      if (pivot < 0) begin
        fail("bench: the low key bits do not reach every CRC value");
        return;
      end
      swap = rows[i];
      rows[i] = rows[pivot];
      rows[pivot] = swap;
      for (int r = 0; r < CRC_BITS; r++)
        if (r != i && rows[r][CRC_BITS + i])
          rows[r] ^= rows[i];
    end
    for (int i = 0; i < CRC_BITS; i++)
      crc_inverse[i] = rows[i][CRC_BITS-1:0];
  endfunction

  function logic [KEY_BITS-1:0] random_key();
    return {$urandom, $urandom, $urandom};
  endfunction

  // Any CRC value whose fields give the group will do; the free bits are random
  function logic [KEY_BITS-1:0] key_for_group(logic [GROUP_BITS-1:0] group);
    logic [KEY_BITS-1:0] key;
    logic [CRC_BITS-1:0] target;
    logic [CRC_BITS-1:0] change;
    int low;
    int high;
    low = (bank_of(group) * 256 + 5) / 6;
    high = ((bank_of(group) + 1) * 256 + 5) / 6 - 1;
    target = CRC_BITS'($urandom);
    target[23:21] = group[12:10];
    target[20:13] = 8'(urand(low, high));
    target[6:0] = group[6:0];
    key = random_key() & ~KEY_BITS'(24'hFFFFFF);
    change = key_crc(key) ^ target;
    for (int i = 0; i < CRC_BITS; i++)
      key[i] = ^(crc_inverse[i] & change);
    if (flow_group(key) != group)
      fail($sformatf("bench: key for group %04h hashes elsewhere", group));
    return key;
  endfunction

  function logic [GROUP_BITS-1:0] random_valid_group();
    return make_group(urand(0, SLICES - 1), urand(0, BANKS_PER_SLICE - 1), urand(0, GROUPS_PER_BANK - 1));
  endfunction

  function logic [GROUP_BITS-1:0] make_group(int slice, int bank, int index);
    return {3'(slice), 3'(bank), 7'(index)};
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.769;
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(2.345ns);
    forever begin
      pclk = 1'b1;
      #(5ns);
      pclk = 1'b0;
      #(5ns);
    end
  end

  always @(posedge clk)
    cycle = cycle + 1;

  // Offers and acceptance
  function int offer(int port, logic [GROUP_BITS-1:0] group, logic [BYTES_BITS-1:0] bytes,
                     logic [QUEUE_BITS-1:0] queue, longint not_before);
    offer_t item;
    item.record.key = key_for_group(group);
    item.record.bytes = bytes;
    item.record.queue = queue;
    item.not_before = not_before;
    item.tag = next_tag;
    next_tag++;

    // Keep each port's offers in time order, as several agents share a port
    for (int i = offers[port].size(); i >= 0; i--)
      if (i == 0 || offers[port][i - 1].not_before <= not_before) begin
        offers[port].insert(i, item);
        break;
      end
    return item.tag;
  endfunction

  function offer_t generated(int port);
    offer_t item;
    item.not_before = 0;
    item.tag = -1;
    if (load_mode == LOAD_HOT) begin
      item.record.key = hot_keys[urand(0, hot_keys.size() - 1)];
      item.record.bytes = hot_bytes;
      item.record.queue = hot_queue;
      return item;
    end
    if (load_mode == LOAD_OWN) begin
      // Skip a probe whose next visit may come before its burst is merged
      while (ready_probes[port].size() > 0 && cycle - probe_seen[ready_probes[port][0]] > model.round_cycles / 2)
        probe_queued[ready_probes[port].pop_front()] = 1'b0;
      if (burst_left[port] == 0 && ready_probes[port].size() > 0) begin
        burst_group[port] = ready_probes[port].pop_front();
        burst_left[port] = urand(2, 3);
        probe_queued[burst_group[port]] = 1'b0;
        probe_armed[burst_group[port]] = 1'b1;
        probe_queue[burst_group[port]] = queue_next[port];
      end
      if (burst_left[port] > 0) begin
        item.record.key = key_for_group(burst_group[port]);
        burst_left[port]--;
      end else begin
        item.record.key = key_for_group(filler_groups[port][urand(0, filler_groups[port].size() - 1)]);
      end
      item.record.bytes = BYTES_BITS'(urand(1, bytes_max));
      item.record.queue = queue_next[port];
      queue_next[port]++;
      return item;
    end
    do
      item.record.key = random_key();
    while (reserved[flow_group(item.record.key)]);
    item.record.bytes = BYTES_BITS'(urand(0, bytes_max));
    item.record.queue = QUEUE_BITS'($urandom);
    return item;
  endfunction

  function bit port_idle(int port);
    return !mark_valid[port] && offers[port].size() == 0;
  endfunction

  function bit ports_idle();
    for (int p = 0; p < MARK_PORTS; p++)
      if (!port_idle(p))
        return 1'b0;
    return 1'b1;
  endfunction

  function void drive_marks();
    for (int p = 0; p < MARK_PORTS; p++) begin
      if (mark_valid[p] && ready_seen[p]) begin
        accepted_total++;
        accepted_port[p]++;
        if (cycle - raised_at[p] > wait_max)
          wait_max = int'(cycle - raised_at[p]);
        if (current[p].tag >= 0) begin
          if (accepted_at.exists(current[p].tag))
            fail($sformatf("bench: offer %0d taken twice", current[p].tag));
          accepted_at[current[p].tag] = cycle;
        end
        if (core_live)
          check(model.add_mark(p, current[p].record, cycle));
        if (int'(flow_group(current[p].record.key)) == trace_group)
          $display("[%0d] trace: mark of port %0d, %0d bytes, queue %02h%s", cycle, p, current[p].record.bytes,
                   current[p].record.queue, core_live ? "" : " (not judged)");
        mark_valid[p] = 1'b0;
      end
      if (!mark_valid[p] && offers[p].size() == 0 && core_live) begin
        if (load_mode == LOAD_FULL || load_mode == LOAD_HOT || load_mode == LOAD_OWN)
          offers[p].push_back(generated(p));
        else if (load_mode == LOAD_RANDOM && urand(1, 100) <= load_percent)
          offers[p].push_back(generated(p));
      end
      if (!mark_valid[p] && offers[p].size() > 0 && offers[p][0].not_before <= cycle + 1) begin
        current[p] = offers[p].pop_front();
        mark_valid[p] = 1'b1;
        mark_data[p*MARK_BITS +: MARK_BITS] = current[p].record;
        raised_at[p] = cycle;
        wait_reported[p] = 1'b0;
        offered_total++;
      end
      if (wait_limit > 0 && mark_valid[p] && !wait_reported[p] && cycle - raised_at[p] > wait_limit) begin
        wait_reported[p] = 1'b1;
        waits_over++;
        if (waits_over == 1)
          fail($sformatf("the record offered on port %0d at cycle %0d is not taken after %0d cycles", p, raised_at[p],
                         wait_limit));
      end
      if (watch_ready_fall && !mark_ready[p])
        ready_fell[p] = 1'b1;
      ready_seen[p] = mark_ready[p];
    end
  endfunction

  // Rate streams
  function void take_update(int stream, logic [UPDATE_BITS-1:0] data, longint shown);
    update_t update;
    string problem;
    update = data;
    if (int'(update.group) == trace_group)
      $display("[%0d] trace: update shown at %0d: %s%s", cycle, shown, update_text(update),
               core_live ? "" : " (not judged)");
    if (!core_live)
      return;
    if (slice_of(update.group) != stream)
      fail($sformatf("update on stream %0d for group %04h of slice %0d", stream, update.group, slice_of(update.group)));
    problem = model.observe(update, shown);
    check(problem);
    if (problem == "" && fast_limit > 0 && update.kind == KIND_FAST_DECREASE && model.last_latency > fast_limit) begin
      fasts_over++;
      if (fasts_over == 1)
        fail($sformatf("group %04h: fast decrease %0d cycles after its mark, limit %0d", update.group,
                       model.last_latency, fast_limit));
    end
    if (probing && probe[update.group])
      watch_probe(update);
  endfunction

  // A quiet probe group takes one burst; its fast decrease must carry the burst's first queue
  function void watch_probe(update_t update);
    logic [GROUP_BITS-1:0] group;
    int port;
    group = update.group;
    port = int'(group) % MARK_PORTS;
    if (update.kind == KIND_FAST_DECREASE) begin
      if (!probe_armed[group])
        fail($sformatf("group %04h: fast decrease with no burst of port %0d open", group, port));
      else if (update.queue != probe_queue[group])
        fail($sformatf("group %04h: fast decrease carries queue %02h, port %0d sent %02h first", group, update.queue,
                       port, probe_queue[group]));
      else
        probe_checks[port]++;
      probe_armed[group] = 1'b0;
    end else if (update.kind == KIND_INCREASE && !probe_armed[group] && !probe_queued[group]) begin
      probe_queued[group] = 1'b1;
      probe_seen[group] = cycle;
      ready_probes[port].push_back(group);
    end
  endfunction

  function void watch_rates();
    logic [UPDATE_BITS-1:0] data;
    bit waiting;
    for (int s = 0; s < RATE_STREAMS; s++) begin
      data = rate_data[s*UPDATE_BITS +: UPDATE_BITS];
      waiting = valid_seen[s] && !rate_ready[s];
      if (valid_seen[s] && rate_ready[s])
        take_update(s, data_seen[s], shown_at[s]);
      else if (waiting && core_live && (!rate_valid[s] || data != data_seen[s]))
        fail($sformatf("stream %0d changed its update before it was taken", s));
      if (rate_valid[s] && !waiting)
        shown_at[s] = cycle;
      valid_seen[s] = rate_valid[s];
      data_seen[s] = data;
      rate_ready[s] = !hold[s] && (ready_percent >= 100 || urand(1, 100) <= ready_percent);
    end
  endfunction

  // Outputs while a reset holds
  function void watch_core_reset();
    if (!rst_n) begin
      core_low++;
      if (started && core_low < RESET_ACT && (mark_ready != '0 || rate_valid != '0))
        reset_act_seen = core_low + 1;
      if (started && core_low >= RESET_ACT) begin
        if (mark_ready != '0)
          fail($sformatf("mark_ready %04h while rst_n is low", mark_ready));
        if (rate_valid != '0)
          fail($sformatf("rate_valid %02h while rst_n is low", rate_valid));
      end
    end else begin
      core_low = 0;
      if (started && ready_rise < core_rise && mark_ready != '0)
        ready_rise = cycle;
      if (started && cycle - core_rise >= RESET_ACT && cycle - core_rise < 128 && mark_ready != '0)
        fail($sformatf("mark_ready rose %0d cycles after rst_n, before the banks can have initialized",
                       cycle - core_rise));
    end
  endfunction

  always @(negedge clk) begin
    watch_core_reset();
    drive_marks();
    watch_rates();
  end

  always @(negedge pclk) begin
    if (!presetn) begin
      apb_low++;
      if (started && apb_low >= 3 && apb_pready)
        fail("apb_pready is 1 while presetn is low");
    end else begin
      apb_low = 0;
    end
  end

  // Housekeeping of the model
  initial begin
    forever begin
      repeat (64) @(negedge clk);
      if (core_live && model != null) begin
        model.settle(cycle);
        if (cycle % 256 < 64)
          check(model.check_schedule(cycle));
      end
    end
  end

  initial begin
    forever begin
      repeat (1000) @(negedge clk);
      if (cycle > watchdog_limit)
        stop($sformatf("[%0d] %s: watchdog, the run took more than %0d cycles", cycle, test_name, watchdog_limit));
    end
  end

  // APB access, started at the next falling pclk edge or at once
  task automatic apb_access(input bit write, input logic [16:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit dropped,
                            input bit at_once = 1'b0, input int snapshot = -1);
    int waited;
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1'b1;
    if (!at_once)
      @(negedge pclk);
    if (snapshot >= 0)
      model.begin_read(GROUP_BITS'(snapshot));
    access_start = cycle;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'($urandom);
    @(negedge pclk);
    apb_penable = 1'b1;
    dropped = 1'b0;
    if (apb_pready && presetn && apb_low == 0)
      fail($sformatf("APB access to %05h ended without a wait state", address));
    waited = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      waited++;
      if (!presetn) begin
        dropped = 1'b1;
        break;
      end
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %05h did not end in %0d pclk cycles", write ? "write" : "read", address,
                       APB_TIMEOUT));
        dropped = 1'b1;
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!dropped)
      @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(logic [16:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit dropped;
    apb_access(1'b1, address, data, rdata, error, dropped);
    if (!dropped && error != expect_error)
      fail($sformatf("APB write of %08h to %05h: pslverr %0b, expected %0b", data, address, error, expect_error));
  endtask

  task automatic apb_read(logic [16:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                          input int snapshot = -1);
    bit error;
    bit dropped;
    apb_access(1'b0, address, 32'h0, data, error, dropped, 1'b0, snapshot);
    if (dropped)
      return;
    if (error != expect_error)
      fail($sformatf("APB read of %05h: pslverr %0b, expected %0b", address, error, expect_error));
    if (error && data != 32'h0)
      fail($sformatf("APB read of %05h ended in error with prdata %08h, expected 0", address, data));
  endtask

  task automatic expect_register(int index, logic [31:0] expected);
    logic [31:0] data;
    apb_read(reg_addr(index), data);
    if (data != expected)
      fail($sformatf("register %0d reads %08h, expected %08h", index, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS_ADDR, status);
    if (status[31:3] != '0)
      fail($sformatf("STATUS reads %08h: unlisted bits set", status));
  endtask

  task automatic write_register(int index, logic [31:0] data);
    apb_write(reg_addr(index), data);
    apb_regs[index] = data & CFG_FIELD_MASK[index];
  endtask

  // Group reads
  task automatic read_group(logic [GROUP_BITS-1:0] group, output logic [31:0] words [4], output longint issued,
                            output longint answered);
    logic [31:0] data;
    issued = cycle;
    answered = cycle;
    for (int w = 0; w < 4; w++) begin
      apb_read(group_addr(group, w), data, 1'b0, w == 0 ? int'(group) : -1);
      words[w] = data;
      if (w == 0) begin
        issued = access_start;
        answered = cycle;
        model.close_read(group);
      end
    end
  endtask

  task automatic check_group(logic [GROUP_BITS-1:0] group);
    logic [31:0] words [4];
    longint issued;
    longint answered;
    read_group(group, words, issued, answered);
    check(model.check_read(group, words, issued, answered));
  endtask

  task automatic check_word(logic [GROUP_BITS-1:0] group, int word);
    logic [31:0] words [4];
    longint issued;
    longint answered;
    foreach (words[w])
      words[w] = '0;
    apb_read(group_addr(group, word), words[word], 1'b0, int'(group));
    issued = access_start;
    answered = cycle;
    model.close_read(group);
    check(model.check_read(group, words, issued, answered, 4'(1 << word)));
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_events(logic [GROUP_BITS-1:0] group, int count, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (model.groups[group].events < count && cycle < deadline)
      @(negedge clk);
    if (model.groups[group].events < count)
      fail($sformatf("group %04h: %0d scan updates by cycle %0d, expected %0d", group,
                     model.groups[group].events, cycle, count));
  endtask

  task automatic wait_accepted(int tag, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!accepted_at.exists(tag) && cycle < deadline)
      @(negedge clk);
    if (!accepted_at.exists(tag))
      fail($sformatf("offer %0d was not taken in %0d cycles", tag, limit));
  endtask

  task automatic wait_ports_idle(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!ports_idle() && cycle < deadline)
      @(negedge clk);
    if (!ports_idle())
      fail($sformatf("offered marks still waiting after %0d cycles", limit));
  endtask

  task automatic drain();
    load_mode = LOAD_NONE;
    wait_ports_idle(20000);
    wait_cycles(300);
  endtask

  // Judge the outputs again only once the reset has surely acted, as a short pulse acts after rst_n rises
  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
    core_rise = cycle;
    wait_cycles(RESET_ACT);
    model.reset_epoch(decode_cfg(core_regs));
    core_live = 1'b1;
  endtask

  // Hold rst_n low for the given number of cycles; the caller raises it at the next falling edge
  task automatic hold_core(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_live = 1'b0;
    wait_cycles(cycles - 1);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    longint deadline;
    deadline = cycle + 30000;
    do
      read_status(status);
    while ((status[STATUS_CFG_LOST] || status[STATUS_CFG_BUSY] || status[STATUS_CORE_RESET]) && cycle < deadline);
    if (status[STATUS_CFG_LOST] || status[STATUS_CFG_BUSY] || status[STATUS_CORE_RESET])
      fail($sformatf("STATUS still %08h %0d cycles after the core reset", status, cycle - core_rise));
    while (mark_ready != '1 && cycle < deadline)
      @(negedge clk);
    if (mark_ready != '1)
      fail($sformatf("mark_ready %04h long after the configuration arrived", mark_ready));
    phase($sformatf("engine ready %0d cycles after the core reset (mark_ready rose after %0d)", cycle - core_rise,
                    ready_rise - core_rise));
  endtask

  task automatic wait_initial_round();
    longint deadline;
    longint first;
    longint last;
    deadline = cycle + 6 * model.round_cycles + 4000;
    while (model.first_events < VALID_GROUPS && cycle < deadline)
      @(negedge clk);
    if (model.first_events < VALID_GROUPS) begin
      fail($sformatf("initial round: %0d of %0d groups sent their first update", model.first_events, VALID_GROUPS));
      return;
    end
    phase($sformatf("initial round: all %0d groups sent their first update", VALID_GROUPS));

    // Every slice takes the configuration from one broadcast, so all start their scan in the same cycle
    first = model.slice_start[0];
    last = model.slice_start[0];
    foreach (model.slice_start[s]) begin
      if (model.slice_start[s] < first)
        first = model.slice_start[s];
      if (model.slice_start[s] > last)
        last = model.slice_start[s];
    end
    if (last - first > SLICE_SPREAD)
      fail($sformatf("initial round: the first scan updates of the slices left over %0d cycles", last - first));
    else
      phase($sformatf("initial round: the first scan updates of all slices left within %0d cycles", last - first));
  endtask

  task automatic start_engine(cfg_regs_t regs);
    phase("reset");
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (24) @(negedge pclk);
    started = 1'b1;
    presetn = 1'b1;
    repeat (3) @(negedge pclk);
    phase("configuration");
    apb_regs = reset_regs();
    for (int i = 0; i < CFG_REGS; i++)
      if (regs[i] != REG_RESET[i])
        write_register(i, regs[i]);
    core_regs = apb_regs;
    release_core();
    wait_ready();
    wait_initial_round();
  endtask

  function cfg_regs_t config_of(int scan, int period, int dither, logic [31:0] gain = 32'h0404,
                                logic [31:0] rate_ai = 32'h400, logic [31:0] rate_hai = 32'h2000,
                                logic [31:0] rate_min = 32'h100, logic [31:0] rate_max = 32'hFFFFF,
                                logic [31:0] stages = 32'h0505);
    cfg_regs_t regs;
    regs[CFG_SCAN] = 32'(scan);
    regs[CFG_ALPHA_PERIOD] = 32'(period);
    regs[CFG_RATE_PERIOD] = 32'(period);
    regs[CFG_GAIN] = gain;
    regs[CFG_RATE_AI] = rate_ai;
    regs[CFG_RATE_HAI] = rate_hai;
    regs[CFG_RATE_MIN] = rate_min;
    regs[CFG_RATE_MAX] = rate_max;
    regs[CFG_STAGES] = stages;
    regs[CFG_DITHER] = 32'(dither);
    return regs;
  endfunction

  // Hold the timers off for the whole run with a period of a single bit, a different bit in each run. The timers then
  // step onto that one-bit value one visit after their reload, where an alpha or rate event must not come.
  function int long_period(int bit_index);
    return 1 << bit_index;
  endfunction

  function logic [GROUP_BITS-1:0] random_group_in(int slice, int bank);
    logic [GROUP_BITS-1:0] group;
    group = make_group(slice, bank, urand(0, GROUPS_PER_BANK - 1));
    for (int i = 0; i < GROUPS_PER_BANK && reserved[group]; i++)
      group = make_group(slice, bank, (index_of(group) + 1) % GROUPS_PER_BANK);
    if (reserved[group])
      fail($sformatf("bench: every group of bank %0d.%0d is taken", slice, bank));
    reserved[group] = 1'b1;
    return group;
  endfunction

  // Two marks right after a scan update, then a decrease and two increases
  task automatic walk(logic [GROUP_BITS-1:0] group, int port, int limit);
    int base;
    int most;
    base = model.groups[group].events + 1;
    most = (port % 2 == 0) ? 1000 : 16'hFFFF;
    wait_events(group, base, limit);
    void'(offer(port, group, BYTES_BITS'(urand(1, most)), QUEUE_BITS'(urand(0, 255)), cycle + 8));
    void'(offer(port, group, BYTES_BITS'(urand(1, most)), QUEUE_BITS'(urand(0, 255)), cycle + 20));
    wait_events(group, base + 3, limit * 3);
    if (model.groups[group].kind_count[KIND_FAST_DECREASE] < 1 || model.groups[group].kind_count[KIND_TIMER_DECREASE] < 1)
      fail($sformatf("group %04h: the walk saw %0d fast and %0d timer decreases", group,
                     model.groups[group].kind_count[KIND_FAST_DECREASE],
                     model.groups[group].kind_count[KIND_TIMER_DECREASE]));
  endtask

  task automatic walks(int count, int limit);
    logic [GROUP_BITS-1:0] chosen [$];
    int finished;
    for (int a = 0; a < count; a++)
      chosen.push_back(random_group_in(a % SLICES, (a / SLICES + a) % BANKS_PER_SLICE));
    walked = chosen;
    finished = 0;
    for (int a = 0; a < count; a++) begin
      fork
        automatic int agent = a;
        begin
          walk(chosen[agent], agent % MARK_PORTS, limit);
          finished++;
        end
      join_none
    end
    while (finished < count)
      @(negedge clk);
    foreach (chosen[a])
      reserved[chosen[a]] = 1'b0;
  endtask

  // Tests
  task automatic test_workload();
    longint onset;
    longint first;
    longint window_start;
    real per_cycle;
    int latency_max;
    real latency_mean;
    watchdog_limit = 30000;
    start_engine(config_of(3, long_period(13), 0));
    phase("full load on all ports");
    model.clear_figures();
    first = cycle;
    bytes_max = 255;
    load_mode = LOAD_FULL;
    while (model.fast_groups < VALID_GROUPS && cycle < first + 12000)
      @(negedge clk);
    if (model.fast_groups < VALID_GROUPS)
      fail($sformatf("only %0d groups had their fast decrease after %0d cycles", model.fast_groups, cycle - first));
    onset = cycle;
    latency_max = model.latency_max;
    latency_mean = real'(model.latency_sum) / real'(model.fast_count);
    phase($sformatf("onset passed after %0d cycles, %0d records taken", onset - first, accepted_total));
    window_start = accepted_total;
    wait_cycles(1600);
    per_cycle = real'(accepted_total - window_start) / 1600.0;
    phase($sformatf("steady window: %0d records in 1600 cycles", accepted_total - window_start));
    $display("FIGURE records_per_cycle %.3f", per_cycle);
    $display("loaded fast decrease latency: max %0d mean %.1f over %0d updates", latency_max, latency_mean,
             model.fast_count);
    if (per_cycle < 15.84)
      fail($sformatf("throughput %.3f records a cycle, below 15.84", per_cycle));
    phase("drain");
    drain();
    check(model.final_check(cycle));

    // Byte counts of one group in every bank, so that no mark is lost unseen
    phase("byte counts in every bank");
    for (int b = 0; b < BANKS; b++)
      check_word(make_group(b / BANKS_PER_SLICE, b % BANKS_PER_SLICE, urand(0, GROUPS_PER_BANK - 1)), 2);
    check_group(random_valid_group());
  endtask

  // Scan phase of a bank from its initial round: cycle at which index 0 showed its update, less the queue waits
  function longint scan_base(int slice, int bank);
    longint base;
    longint value;
    base = 0;
    for (int i = 0; i < GROUPS_PER_BANK; i++) begin
      value = model.groups[make_group(slice, bank, i)].event_seen - longint'(i) * (model.cfg.scan_interval + 1);
      if (i == 0 || value < base)
        base = value;
    end
    return base;
  endfunction

  task automatic single_mark(logic [GROUP_BITS-1:0] group, longint when, ref int count [int], ref int worst);
    int tag;
    longint deadline;
    tag = offer(urand(0, MARK_PORTS - 1), group, BYTES_BITS'(urand(1, 16'hFFFF)), QUEUE_BITS'(urand(0, 255)), when);
    wait_accepted(tag, int'(when - cycle) + 200);
    deadline = cycle + 100;
    while (model.groups[group].fast_decreases == 0 && cycle < deadline)
      @(negedge clk);
    if (model.groups[group].fast_decreases == 0) begin
      fail($sformatf("no fast decrease for group %04h within 100 cycles", group));
      return;
    end
    if (!count.exists(model.last_latency))
      count[model.last_latency] = 0;
    count[model.last_latency]++;
    if (model.last_latency > worst)
      worst = model.last_latency;
    if (model.last_latency < 14 || model.last_latency > 15)
      fail($sformatf("group %04h: fast decrease latency %0d cycles, expected 14 (15 behind a scan visit)", group,
                     model.last_latency));
  endtask

  task automatic test_latency();
    logic [GROUP_BITS-1:0] group;
    int count [int];
    int meets [int];
    logic [GROUP_BITS-1:0] aimed [$];
    int worst;
    int step;
    int index;
    longint base;
    longint visit;
    watchdog_limit = 20000;
    start_engine(config_of(5, long_period(14), 0));
    wait_cycles(300);
    model.clear_figures();
    worst = 0;
    step = int'(model.cfg.scan_interval) + 1;

    // Marks aimed at the visit of their own group, at offsets around the estimated pipeline depth
    phase("single marks aimed at scan visits of their group");
    for (int b = 0; b < BANKS; b++) begin
      base = scan_base(b / BANKS_PER_SLICE, b % BANKS_PER_SLICE);
      for (int offset = -6; offset <= 1; offset++) begin
        visit = cycle + 20 - offset;
        index = int'(((visit - base) / step) % GROUPS_PER_BANK);
        visit = base + longint'((visit - base) / step) * step;
        group = make_group(b / BANKS_PER_SLICE, b % BANKS_PER_SLICE, index);
        for (int i = 0; i < GROUPS_PER_BANK && reserved[group]; i++) begin
          index = (index + 1) % GROUPS_PER_BANK;
          visit += step;
          group = make_group(b / BANKS_PER_SLICE, b % BANKS_PER_SLICE, index);
        end
        reserved[group] = 1'b1;
        aimed.push_back(group);
        single_mark(group, visit - 12 + offset, count, worst);
        if (model.last_latency == 15)
          meets[offset] = meets.exists(offset) ? meets[offset] + 1 : 1;
      end
    end
    foreach (meets[offset])
      phase($sformatf("offset %0d met a scan visit %0d times", offset, meets[offset]));

    // Marks at random times
    phase("single marks at random times");
    for (int b = 0; b < BANKS; b++) begin
      group = random_group_in(b / BANKS_PER_SLICE, b % BANKS_PER_SLICE);
      single_mark(group, cycle + 1 + urand(0, 9), count, worst);
    end

    // A second mark on each aimed group must find it decreased, whatever visit it met
    phase("second marks on the aimed groups");
    foreach (aimed[i])
      void'(offer(i % MARK_PORTS, aimed[i], BYTES_BITS'(urand(1, 16'hFFFF)), QUEUE_BITS'(urand(0, 255)), cycle + 1));
    foreach (count[latency])
      phase($sformatf("latency %0d cycles: %0d marks", latency, count[latency]));
    $display("FIGURE fast_decrease_cycles %0d", worst);
    drain();
    check(model.final_check(cycle));
  endtask

  // Same-group marks a few cycles apart, aimed at scan visits of the group. Bytes stay small so that alpha shows them.
  task automatic collide_agent(int agent, bit read_back);
    logic [GROUP_BITS-1:0] group;
    longint seen;
    longint aim;
    int reload;
    int visit;
    int ports [3];
    int count;
    int tag;
    int last_tag;
    int events;
    bit at_event;
    bit single;
    group = random_group_in(agent / BANKS_PER_SLICE, agent % BANKS_PER_SLICE);
    ports[0] = agent % MARK_PORTS;
    ports[1] = (agent + 5) % MARK_PORTS;
    ports[2] = (agent + 11) % MARK_PORTS;
    for (int round = 0; round < 2; round++) begin
      events = model.groups[group].events + 1;
      wait_events(group, events, 6000);
      seen = model.groups[group].event_seen;
      reload = model.groups[group].reload;
      at_event = ((agent + round) % 2) == 1;
      single = ((agent / 2 + round) % 2) == 0;
      visit = at_event ? reload + 1 : urand(1, 3);
      aim = seen - 15 + longint'(visit) * model.round_cycles + urand(-8, 8);
      count = urand(2, 6);
      for (int m = 0; m < count; m++) begin
        tag = offer(ports[single ? 0 : m % 3], group, BYTES_BITS'(urand(1, 255)), QUEUE_BITS'(urand(0, 255)), aim);
        aim += urand(single ? 1 : 0, 6);
        last_tag = tag;
      end
      wait_accepted(last_tag, int'(aim - cycle) + 2000);
      if (at_event)
        wait_events(group, events + 1, 6000);
      if (read_back) begin
        wait_cycles(40);
        check_group(group);
      end
    end
    wait_events(group, model.groups[group].events + 1, 6000);
  endtask

  function bit quiet_and_idle(logic [GROUP_BITS-1:0] group);
    return !reserved[group] && model.groups[group].events > 0 && model.groups[group].cands.size() == 1 &&
           model.groups[group].cands[0].state.b.quiet && model.groups[group].pending() == 0;
  endfunction

  // A mark for a group one or two steps ahead of the scan, and one for another group of the bank right behind it.
  // The scan steps that follow issue back to back, and the one of the marked group, whose visit sends an update, must
  // wait until the mark has left W. The aim sweeps ten cycles, as the bank's own queue may have delayed the last update.
  task automatic pair_agent(int bank, int attempts);
    logic [GROUP_BITS-1:0] group;
    logic [GROUP_BITS-1:0] other;
    logic [GROUP_BITS-1:0] candidate;
    longint aim;
    int slice;
    int shift;
    int events;
    bit found;
    slice = bank / BANKS_PER_SLICE;
    for (int a = 0; a < attempts; a++) begin
      shift = a % 10 - 3;

      // Pick the quiet group of the bank whose next visit the aim can still reach first
      found = 1'b0;
      for (int i = 0; i < GROUPS_PER_BANK; i++) begin
        candidate = make_group(slice, bank % BANKS_PER_SLICE, i);
        other = make_group(slice, bank % BANKS_PER_SLICE, (i + GROUPS_PER_BANK / 2) % GROUPS_PER_BANK);
        if (!quiet_and_idle(candidate) || reserved[other] || next_due(candidate) - 16 - shift < cycle + 4)
          continue;
        if (!found || next_due(candidate) < next_due(group)) begin
          group = candidate;
          found = 1'b1;
        end
      end
      if (!found) begin
        wait_cycles(20);
        continue;
      end
      other = make_group(slice, bank % BANKS_PER_SLICE, (index_of(group) + GROUPS_PER_BANK / 2) % GROUPS_PER_BANK);
      reserved[group] = 1'b1;
      reserved[other] = 1'b1;
      events = model.groups[group].events;
      aim = next_due(group) - 16 - shift;
      void'(offer(bank % MARK_PORTS, group, BYTES_BITS'(urand(1, 255)), QUEUE_BITS'(urand(0, 255)), aim));
      void'(offer(bank % MARK_PORTS, other, BYTES_BITS'(urand(1, 255)), QUEUE_BITS'(urand(0, 255)), aim));
      wait_events(group, events + 1, int'(aim - cycle) + 400);
      wait_cycles(20);
      reserved[group] = 1'b0;
      reserved[other] = 1'b0;
    end
  endtask

  task automatic test_collide();
    int finished;
    watchdog_limit = 40000;
    model.first_interval = 1'b0;
    model.timers_strict = 1'b0;
    ready_percent = 80;
    start_engine(config_of(1, 5, 3, 32'h0202));
    phase("bursts on one group of every bank around its scan visits");
    finished = 0;
    for (int a = 0; a < BANKS; a++) begin
      fork
        automatic int agent = a;
        begin
          collide_agent(agent, agent % 7 == 0);
          finished++;
        end
      join_none
    end
    while (finished < BANKS)
      @(negedge clk);
    drain();
    check(model.final_check(cycle));

    // Mark pairs that make the scan issue back to back into a group still in the pipeline
    phase("mark pairs just ahead of a scan visit that sends an update, in every bank");
    ready_percent = 100;
    finished = 0;
    for (int b = 0; b < BANKS; b++) begin
      fork
        automatic int bank = b;
        begin
          pair_agent(bank, 20);
          finished++;
        end
      join_none
    end
    while (finished < BANKS)
      @(negedge clk);
    drain();
    check(model.final_check(cycle));
  endtask

  task automatic first_cycle_mark(output logic [GROUP_BITS-1:0] group, output int tag);
    group = make_group(urand(0, SLICES - 1), urand(0, BANKS_PER_SLICE - 1), GROUPS_PER_BANK - 1);
    reserved[group] = 1'b1;
    tag = offer(3, group, 16'h1234, 8'h5A, 0);
  endtask

  task automatic expect_single_fast(logic [GROUP_BITS-1:0] group, int tag);
    longint deadline;
    wait_accepted(tag, 30000);
    if (accepted_at.exists(tag) && accepted_at[tag] <= core_rise + 128)
      fail($sformatf("the mark offered after the reset was taken %0d cycles after rst_n rose",
                     accepted_at[tag] - core_rise));
    deadline = cycle + 200;
    while (model.groups[group].fast_decreases == 0 && cycle < deadline)
      @(negedge clk);
    wait_cycles(50);
    if (model.groups[group].fast_decreases != 1)
      fail($sformatf("group %04h: %0d fast decreases for the mark offered after the reset", group,
                     model.groups[group].fast_decreases));
  endtask

  // Group read that must end in error because of a core reset, within a few pclk cycles of it
  task automatic refused_read(logic [GROUP_BITS-1:0] group, longint reset_start, string when);
    logic [31:0] data;
    bit error;
    bit dropped;
    apb_access(1'b0, group_addr(group, 0), 32'h0, data, error, dropped);
    if (dropped || !error || data != 32'h0)
      fail($sformatf("group read %s the core reset: pslverr %0b prdata %08h, expected 1 and 0", when, error, data));
    else if (cycle - reset_start > 40 * 13)
      fail($sformatf("group read %s the core reset ended %0d cycles after the reset began", when,
                     cycle - reset_start));
  endtask

  // Core reset with STATUS checks; the mark offered in the first cycle after it must be taken once
  task automatic core_reset_cycle(int low_cycles, bit write_during, bit second_reset, bit read_across = 1'b0);
    logic [31:0] status;
    logic [GROUP_BITS-1:0] group;
    longint reset_start;
    int tag;
    bit error;
    bit dropped;
    bit lost_seen;
    int closed;
    reset_act_seen = 0;
    closed = 0;
    if (read_across) begin
      fork
        begin
          refused_read(random_valid_group(), cycle + 3 * 13, "open across");
          closed++;
        end
      join_none
      repeat (3) @(negedge pclk);
    end

    // Let RATE_HAI reach the core, keep SCAN on its way and every other register pending across the reset. After the
    // reset the core still misses RATE_HAI and must ask for a full pass.
    if (write_during) begin
      write_register(CFG_RATE_HAI, apb_regs[CFG_RATE_HAI]);
      write_register(CFG_SCAN, apb_regs[CFG_SCAN]);
      repeat (2) @(negedge pclk);
      fork
        for (int i = 0; i < CFG_REGS; i++)
          if (i != CFG_SCAN && i != CFG_RATE_HAI)
            write_register(i, apb_regs[i]);
      join_none
    end
    reset_start = cycle;
    hold_core(low_cycles);
    if (low_cycles >= RESET_ACT)
      phase($sformatf("mark_ready and rate_valid were 0 from cycle %0d of the reset", reset_act_seen));
    if (write_during) begin
      read_status(status);
      if (!status[STATUS_CORE_RESET] || !status[STATUS_CFG_LOST])
        fail($sformatf("STATUS %08h during the core reset, expected core_reset and cfg_lost", status));
      write_register(CFG_RATE_MAX, 32'hC0000);
      write_register(CFG_RATE_MAX, 32'hD0000);
      core_regs = apb_regs;
      reset_start = cycle;
      refused_read(random_valid_group(), reset_start, "started during");
      if (rst_n !== 1'b0)
        fail("bench: the core reset ended before the group read was refused");
    end
    while (read_across && closed == 0)
      @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_rise = cycle;
    first_cycle_mark(group, tag);
    fork
      begin
        wait_cycles(RESET_ACT);
        model.reset_epoch(decode_cfg(core_regs));
        core_live = 1'b1;
      end
    join_none

    // Access in the first pclk cycle after the reset
    @(negedge pclk);
    apb_access(1'b0, STATUS_ADDR, 32'h0, status, error, dropped, 1'b1);
    if (dropped || error)
      fail("STATUS read in the first pclk cycle after the core reset did not complete");
    lost_seen = status[STATUS_CFG_LOST];
    if (write_during && lost_seen)
      refused_read(random_valid_group(), cycle, "while cfg_lost is 1 after");
    if (second_reset) begin
      repeat (30) @(negedge pclk);
      phase("second core reset during the resend pass");
      hold_core(20);
      release_core();
      read_status(status);
      lost_seen = status[STATUS_CFG_LOST];
    end
    for (int k = 0; k < 20 && !lost_seen; k++) begin
      read_status(status);
      lost_seen = status[STATUS_CFG_LOST];
    end
    if (!lost_seen)
      fail($sformatf("STATUS %08h after the core reset, cfg_lost never seen", status));
    wait_ready();
    wait_initial_round();
    expect_single_fast(group, tag);
    reserved[group] = 1'b0;

    // A group walked before the reset is back to its initial state
    if (walked.size() > 0) begin
      wait_events(walked[0], 1, 4000);
      check_group(walked[0]);
    end
  endtask

  task automatic test_core_reset();
    cfg_regs_t regs;
    watchdog_limit = 60000;
    regs = config_of(5, 0, 1, 32'h0302, 32'h12345, 32'h43210, 32'h50000, 32'hE0000, 32'h0100);
    start_engine(regs);
    load_mode = LOAD_RANDOM;
    load_percent = 4;
    walked.push_back(random_group_in(4, 3));
    wait_events(walked[0], 2, 4000);
    void'(offer(9, walked[0], 16'h0800, 8'h66, cycle + 4));
    wait_cycles(200);
    phase("core reset in mid-traffic after RATE_HAI, with registers written and a group read during it");
    core_reset_cycle(600, 1'b1, 1'b0);
    phase("rate walks after the reset");
    walks(8, 4000);
    phase("six-cycle rst_n pulse in mid-traffic");
    core_reset_cycle(6, 1'b0, 1'b0);
    wait_cycles(200);
    phase("core reset under an open group read, then another during the resend pass");
    core_reset_cycle(30, 1'b0, 1'b1, 1'b1);
    phase("rate walks after the second reset");
    walks(8, 4000);
    drain();
    check(model.final_check(cycle));
  endtask

  task automatic test_apb_reset();
    cfg_regs_t regs;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] words [4];
    longint issued;
    longint answered;
    longint taken_before;
    bit error;
    bit dropped;
    int finished;
    watchdog_limit = 40000;
    regs = config_of(5, 0, 1, 32'h0203, 32'h2222, 32'h3333, 32'h50000, 32'hF0000, 32'h0101);
    start_engine(regs);
    load_mode = LOAD_RANDOM;
    load_percent = 4;
    phase("rate walks");
    finished = 0;
    fork
      begin
        walks(6, 4000);
        finished++;
      end
    join_none
    wait_cycles(800);

    // A new value for one register in running traffic
    phase("one register written in running traffic");
    regs = core_regs;
    regs[CFG_RATE_MIN] = 32'h58000;
    model.begin_change(decode_cfg(regs));
    write_register(CFG_RATE_MIN, 32'h58000);
    read_status(status);
    if (!status[STATUS_CFG_BUSY])
      fail($sformatf("STATUS %08h right after a register write, expected cfg_busy", status));
    while (status[STATUS_CFG_BUSY])
      read_status(status);
    wait_cycles(20);
    core_regs = regs;
    model.set_cfg(decode_cfg(core_regs));
    while (finished < 1)
      @(negedge clk);
    fork
      begin
        walks(6, 4000);
        finished++;
      end
    join_none
    wait_cycles(800);

    // A register on its way and an open group read when the APB reset comes
    phase("APB reset in mid-traffic, with a register on its way and a group read open");
    regs = core_regs;
    regs[CFG_RATE_AI] = 32'h6789;
    model.begin_change(decode_cfg(regs));
    write_register(CFG_RATE_AI, 32'h6789);
    taken_before = accepted_total;
    fork
      begin
        apb_access(1'b0, group_addr(random_valid_group(), 0), 32'h0, data, error, dropped);
        if (!dropped)
          fail("the group read open at the APB reset ended normally");
      end
    join_none
    repeat (3) @(negedge pclk);
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, reg_addr(CFG_SCAN), 32'h0, data, error, dropped, 1'b1);
    if (dropped || error || data != REG_RESET[CFG_SCAN])
      fail($sformatf("read in the first pclk cycle after presetn: %08h error %0b, expected %08h", data, error,
                     REG_RESET[CFG_SCAN]));
    if (accepted_total == taken_before)
      fail("no mark was taken while the APB domain was in reset");
    apb_regs = reset_regs();
    for (int i = 0; i < CFG_REGS; i++)
      expect_register(i, REG_RESET[i]);
    read_status(status);
    if (status != 32'h0)
      fail($sformatf("STATUS %08h after the APB reset, expected 0", status));
    read_group(make_group(2, 1, 9), words, issued, answered);
    check(model.check_read(make_group(2, 1, 9), words, issued, answered));

    // The walks end on the configuration the core kept, with either value of the register that was on its way
    while (finished < 2)
      @(negedge clk);
    drain();
    check(model.final_check(cycle));
  endtask

  function longint next_due(logic [GROUP_BITS-1:0] group);
    return model.groups[group].event_seen + longint'(model.groups[group].reload + 1) * model.round_cycles;
  endfunction

  function longint abs_distance(longint first, longint second);
    return (first > second) ? first - second : second - first;
  endfunction

  task automatic test_held_rate();
    logic [GROUP_BITS-1:0] targets [2];
    int streams [2];
    longint due [2];
    longint hold_start;
    int tags [2];
    int kinds_before [2];
    logic [GROUP_BITS-1:0] spares [$];
    bit found;
    update_t seen;
    watchdog_limit = 40000;
    model.visit_window = 1500;
    model.settle_age = 2000;

    // Allow more states of a group. While the streams are held, marks and late visits of one group pile up,
    // and the byte counts of their orders, which no update shows, gave more than 256 states of group 0e54.
    model.candidate_limit = SHORT_CANDIDATES;
    model.timing_tolerance = 900;
    model.timers_strict = 1'b0;
    model.read_margin = 1200;
    start_engine(config_of(3, 2, 3));
    streams[0] = 2;
    streams[1] = 5;
    targets[0] = random_group_in(streams[0], urand(0, BANKS_PER_SLICE - 1));
    for (int i = 0; i < 32; i++)
      spares.push_back(random_group_in(streams[1], i % BANKS_PER_SLICE));
    load_mode = LOAD_RANDOM;
    load_percent = 25;
    wait_cycles(600);

    // Hold both streams just before the targets' next scan updates
    due[0] = next_due(targets[0]);
    targets[1] = spares[0];
    foreach (spares[i]) begin
      if (abs_distance(next_due(spares[i]), due[0] + 40) < abs_distance(next_due(targets[1]), due[0] + 40))
        targets[1] = spares[i];
    end
    foreach (spares[i])
      if (spares[i] != targets[1])
        reserved[spares[i]] = 1'b0;
    due[1] = next_due(targets[1]);
    hold_start = (due[0] < due[1] ? due[0] : due[1]) - 60;
    while (cycle < hold_start)
      @(negedge clk);
    phase($sformatf("streams %0d and %0d held for 500 cycles", streams[0], streams[1]));
    for (int i = 0; i < 2; i++) begin
      kinds_before[i] = model.groups[targets[i]].events;
      hold[streams[i]] = 1'b1;
    end
    load_mode = LOAD_FULL;
    foreach (ready_fell[p])
      ready_fell[p] = 1'b0;
    watch_ready_fall = 1'b1;
    for (int i = 0; i < 2; i++)
      tags[i] = offer(i, targets[i], BYTES_BITS'(urand(1, 16'hFFFF)), QUEUE_BITS'(urand(1, 255)), due[i] + 40);
    wait_cycles(500);
    watch_ready_fall = 1'b0;
    for (int p = 0; p < MARK_PORTS; p++)
      if (!ready_fell[p])
        fail($sformatf("mark_ready of port %0d never fell while the streams were held", p));
    for (int i = 0; i < 2; i++)
      if (model.groups[targets[i]].events != kinds_before[i])
        fail($sformatf("group %04h: an update left stream %0d while it was held", targets[i], streams[i]));
    foreach (accepted_port[p])
      accepted_port[p] = 0;
    for (int i = 0; i < 2; i++)
      hold[streams[i]] = 1'b0;
    phase("streams released");
    wait_cycles(600);
    for (int p = 0; p < MARK_PORTS; p++)
      if (accepted_port[p] == 0)
        fail($sformatf("port %0d took no mark after the streams were released", p));

    // The scan update and the fast decrease made while held left in that order
    for (int i = 0; i < 2; i++) begin
      found = 1'b0;
      foreach (model.groups[targets[i]].history[k]) begin
        seen = model.groups[targets[i]].history[k];
        if (seen.kind == KIND_FAST_DECREASE && k > 0 && model.groups[targets[i]].history[k - 1].kind == KIND_INCREASE)
          found = 1'b1;
      end
      if (!accepted_at.exists(tags[i]))
        fail($sformatf("the mark for group %04h was not taken", targets[i]));
      else if (!found)
        fail($sformatf("group %04h: no increase followed by a fast decrease around the hold", targets[i]));
    end
    drain();
    check(model.final_check(cycle));
    for (int i = 0; i < 2; i++)
      check_group(targets[i]);
  endtask

  task automatic test_group_read();
    logic [GROUP_BITS-1:0] group;
    logic [GROUP_BITS-1:0] other;
    logic [31:0] words [4];
    logic [31:0] latched [4];
    logic [31:0] data;
    longint issued;
    longint answered;
    int streaming;
    watchdog_limit = 40000;
    start_engine(config_of(3, long_period(12), 0));

    // Reads of groups that are being marked
    phase("group reads while the group gets marks");
    for (int k = 0; k < 6; k++) begin
      group = random_group_in(k, k % BANKS_PER_SLICE);
      streaming = 1;
      fork
        automatic logic [GROUP_BITS-1:0] target = group;
        automatic int port = k;
        begin
          longint next;
          next = cycle + 2;
          while (streaming) begin
            void'(offer(port, target, BYTES_BITS'(urand(1, 16'h0FFF)), QUEUE_BITS'(urand(0, 255)), next));
            void'(offer(port + 8, target, BYTES_BITS'(urand(1, 16'h0FFF)), QUEUE_BITS'(urand(0, 255)), next + urand(0, 3)));
            next += urand(7, 19);
            while (offers[port].size() > 1 && streaming)
              @(negedge clk);
          end
        end
      join_none
      check_group(group);
      check_group(group);
      streaming = 0;
      wait_ports_idle(2000);
    end

    // Words 1 to 3 come from the latch of the group last read
    phase("latched words");
    group = random_group_in(6, 2);
    other = random_group_in(7, 1);
    read_group(group, latched, issued, answered);
    check(model.check_read(group, latched, issued, answered));
    for (int m = 0; m < 4; m++)
      void'(offer(m, group, 16'h0101, 8'h11, cycle + 2 * m));
    wait_ports_idle(2000);
    wait_cycles(100);
    for (int w = 1; w < 4; w++) begin
      apb_read(group_addr(group, w), data);
      if (data != latched[w])
        fail($sformatf("word %0d of the latched group %04h reads %08h, latched %08h", w, group, data, latched[w]));
    end
    check_group(group);
    apb_read(group_addr(other, 3), words[3], 1'b0, int'(other));
    issued = access_start;
    model.close_read(other);
    apb_read(group_addr(other, 1), words[1]);
    apb_read(group_addr(other, 2), words[2]);
    apb_read(group_addr(other, 0), words[0]);
    answered = cycle;
    check(model.check_read(other, words, issued, answered));

    // Byte counts of a marked group in every bank, through every slice's read path
    phase("byte counts in every bank");
    load_mode = LOAD_RANDOM;
    load_percent = 25;
    bytes_max = 2000;
    wait_cycles(1500);
    drain();
    for (int b = 0; b < BANKS; b++) begin
      group = make_group(b / BANKS_PER_SLICE, b % BANKS_PER_SLICE, 0);
      for (int i = 0; i < GROUPS_PER_BANK; i++)
        if (model.groups[make_group(b / BANKS_PER_SLICE, b % BANKS_PER_SLICE, i)].fast_decreases > 0)
          group = make_group(b / BANKS_PER_SLICE, b % BANKS_PER_SLICE, i);
      check_word(group, 2);
    end

    // Errors on group space writes and unmapped addresses
    phase("error responses");
    apb_write(group_addr(group, 0), 32'hFFFF_FFFF, 1'b1);
    apb_write(group_addr(group, 2), 32'h0, 1'b1);
    apb_write(group_addr(group, 3), 32'h0, 1'b1);
    check_group(group);
    foreach (UNMAPPED[i])
      apb_read(UNMAPPED[i], data, 1'b1);
    apb_write(17'h1F828, 32'h1, 1'b1);
    apb_write(17'h03800, 32'h1, 1'b1);
    apb_write(STATUS_ADDR, 32'h7, 1'b1);
    for (int i = 0; i < CFG_REGS; i++)
      expect_register(i, apb_regs[i]);
    drain();
    check(model.final_check(cycle));
  endtask

  task automatic test_dither();
    logic [GROUP_BITS-1:0] group;
    string line;
    int sequences [string];
    int events;
    longint deadline;
    watchdog_limit = 40000;
    ready_percent = 90;
    bytes_max = 511;
    start_engine(config_of(5, 0, 3, 32'h0000));
    load_mode = LOAD_RANDOM;
    load_percent = 8;
    phase("timer updates with dither, rate walks on the side");
    walks(8, 6000);
    deadline = cycle + 8000;
    while (cycle < deadline) begin
      events = 1 << 30;
      foreach (model.groups[g])
        if (group_exists(GROUP_BITS'(g)) && model.groups[g].events < events)
          events = model.groups[g].events;
      if (events >= 4)
        break;
      wait_cycles(256);
    end
    if (events < 3)
      fail($sformatf("some group had only %0d scan updates", events));

    // Intervals between the scan updates of index 0 in each bank, in rounds
    for (int b = 0; b < BANKS; b++) begin
      group = make_group(b / BANKS_PER_SLICE, b % BANKS_PER_SLICE, 0);
      line = "";
      for (int k = 1; k < model.groups[group].event_times.size() && k <= 4; k++)
        line = {line, $sformatf(" %0d", (model.groups[group].event_times[k] - model.groups[group].event_times[k - 1] +
                                         model.round_cycles / 2) / model.round_cycles)};
      if (b < 4)
        phase($sformatf("bank %0d.%0d, index 0, rounds between scan updates:%s", b / BANKS_PER_SLICE,
                        b % BANKS_PER_SLICE, line));
      sequences[line] = 1;
    end
    if (sequences.num() < 2)
      fail("every bank shows the same intervals between scan updates");
    else
      phase($sformatf("%0d different interval sequences over %0d banks", sequences.num(), BANKS));
    drain();
    check(model.final_check(cycle));
  endtask

  // Marks per decrease period, sent right after the group's scan update
  task automatic scripted_group(logic [GROUP_BITS-1:0] group, int port, int script [8]);
    int events;
    for (int period = 0; period < 8; period++) begin
      events = model.groups[group].events + 1;
      wait_events(group, events, 3 * model.round_cycles);
      for (int m = 0; m < script[period]; m++)
        void'(offer(port, group, BYTES_BITS'(urand(1, 16'hFFFF)), QUEUE_BITS'(urand(0, 255)), cycle + 6 + 9 * m));
    end
    wait_events(group, model.groups[group].events + 1, 3 * model.round_cycles);
  endtask

  // Aim one mark at the next scan visit of each group, the offset drifting by a cycle from group to group. Each bank
  // of a slice takes its own span of indexes, so that the fast decreases never crowd the slice's update stream.
  task automatic sweep_visits(int passes);
    logic [GROUP_BITS-1:0] group;
    int span;
    int bank;
    longint aim;
    longint last;
    span = GROUPS_PER_BANK / BANKS_PER_SLICE;
    last = cycle;
    for (int b = 0; b < BANKS; b++) begin
      bank = b % BANKS_PER_SLICE;
      for (int i = 0; i < span; i++) begin
        group = make_group(b / BANKS_PER_SLICE, bank, bank * span + i);
        aim = next_due(group) - 13 + longint'(i - span / 2);
        while (aim < cycle + 4)
          aim += model.round_cycles;
        for (int pass = 0; pass < passes; pass++) begin
          void'(offer((b + 5 * pass) % MARK_PORTS, group, BYTES_BITS'(urand(1, 16'h0FFF)), QUEUE_BITS'(urand(0, 255)),
                      aim + longint'(pass) * model.round_cycles));
          if (aim + longint'(pass) * model.round_cycles > last)
            last = aim + longint'(pass) * model.round_cycles;
        end
      end
    end
    phase($sformatf("%0d marks aimed from %0d to %0d cycles after their group's visit, last at cycle %0d",
                    BANKS * span * passes, -span / 2, span / 2, last));
    wait_ports_idle(int'(last - cycle) + 500);
    wait_cycles(100);
  endtask

  // Full load where port p marks only groups whose index is p modulo 16. Two such groups in each bank are probes,
  // marked only in bursts of two or three once the group is quiet. The other marks go to three groups in each slice,
  // as every first mark of a group is a fast decrease and too many of them at once would hold the rate streams.
  task automatic own_groups_load(int cycles);
    logic [GROUP_BITS-1:0] group;
    longint taken;
    int spread;
    int total;
    int fell;
    spread = GROUPS_PER_BANK / MARK_PORTS;
    foreach (probe[g]) begin
      probe[g] = 1'b0;
      probe_queued[g] = 1'b0;
      probe_armed[g] = 1'b0;
    end
    for (int p = 0; p < MARK_PORTS; p++) begin
      filler_groups[p].delete();
      ready_probes[p].delete();
      burst_left[p] = 0;
      queue_next[p] = QUEUE_BITS'(16 * p);
      probe_checks[p] = 0;
      for (int b = 0; b < BANKS; b++)
        for (int r = 0; r < spread; r++) begin
          group = make_group(b / BANKS_PER_SLICE, b % BANKS_PER_SLICE, p + MARK_PORTS * r);
          if ((r + b + p) % spread < PROBES_PER_BANK)
            probe[group] = 1'b1;
          else if ((r + b + p) % spread == PROBES_PER_BANK && (b + p) % 2 == 0)
            filler_groups[p].push_back(group);
        end
    end

    // Run the load, noting the ports whose window filled
    phase($sformatf("full load, each port on its own groups, bursts on %0d quiet probe groups",
                    BANKS * PROBES_PER_BANK * MARK_PORTS));
    foreach (ready_fell[p])
      ready_fell[p] = 1'b0;
    watch_ready_fall = 1'b1;
    bytes_max = 255;
    taken = accepted_total;
    probing = 1'b1;
    load_mode = LOAD_OWN;
    wait_cycles(cycles);
    watch_ready_fall = 1'b0;
    fell = 0;
    foreach (ready_fell[p])
      if (ready_fell[p])
        fell++;
    phase($sformatf("%0d records in %0d cycles, mark_ready fell on %0d ports", accepted_total - taken, cycles, fell));
    drain();
    probing = 1'b0;

    // Check every burst gave its fast decrease
    foreach (probe_armed[g])
      if (probe_armed[g])
        fail($sformatf("group %04h: the burst of port %0d gave no fast decrease", g, g % MARK_PORTS));
    total = 0;
    for (int p = 0; p < MARK_PORTS; p++) begin
      total += probe_checks[p];
      if (probe_checks[p] < 20)
        fail($sformatf("port %0d: only %0d fast decreases of its probe groups", p, probe_checks[p]));
    end
    phase($sformatf("%0d fast decreases carried the first queue of their burst, %0d of them from port %0d", total,
                    probe_checks[MARK_PORTS - 1], MARK_PORTS - 1));
  endtask

  // Core reset with new register values, written while rst_n is low so that the banks start with them
  task automatic restart_core(cfg_regs_t regs);
    hold_core(20);
    model.late_margin = 0;
    for (int i = 0; i < CFG_REGS; i++)
      if (regs[i] != apb_regs[i])
        write_register(i, regs[i]);
    core_regs = apb_regs;
    release_core();
  endtask

  task automatic wait_mark_ready();
    longint deadline;
    deadline = cycle + 30000;
    while (mark_ready != '1 && cycle < deadline)
      @(negedge clk);
    if (mark_ready != '1)
      fail($sformatf("mark_ready %04h %0d cycles after the core reset", mark_ready, cycle - core_rise));
    else
      phase($sformatf("mark_ready rose %0d cycles after the core reset", cycle - core_rise));
  endtask

  // Each port offers a record with probability 0.05 a cycle and holds it until it is taken. Where every visit queues
  // an update, the update queue of a bank stays full and admits an operation only when the round robin of its slice
  // takes an update from it, once in six cycles or a little more behind the fast decreases of other banks. Marks get
  // at least three of every four admitted slots in which a scan step also waits, so a full ingress FIFO of 16 marks
  // issues within 16 x 4/3 x 6 = 128 cycles. A fast decrease then leaves behind at most seven queued updates, 42
  // cycles, on top of the 14 of an idle engine, 184 cycles in all. A record waits at its port only while its window
  // is full, which needs the FIFOs of its banks full as well. Both limits are 200 cycles.
  task automatic light_load(bit first_round, int cycles);
    longint taken;
    longint offered;
    longint start;
    taken = accepted_total;
    offered = offered_total;
    start = cycle;
    wait_max = 0;
    waits_over = 0;
    fasts_over = 0;
    model.clear_figures();
    wait_limit = LIGHT_WAIT;
    fast_limit = LIGHT_FAST;
    bytes_max = 255;
    load_percent = 5;
    load_mode = LOAD_RANDOM;
    if (first_round)
      wait_initial_round();
    wait_cycles(cycles);
    load_mode = LOAD_NONE;
    wait_ports_idle(LIGHT_WAIT);
    wait_cycles(LIGHT_FAST);
    phase($sformatf("%0d records offered and %0d taken in %0d cycles, longest wait %0d cycles", offered_total - offered,
                    accepted_total - taken, cycle - start, wait_max));
    phase($sformatf("%0d fast decreases, latency max %0d mean %.1f; scan updates of a group up to %0d cycles apart",
                    model.fast_count, model.latency_max,
                    real'(model.latency_sum) / real'(model.fast_count > 0 ? model.fast_count : 1), longest_interval()));
    if (accepted_total - taken != offered_total - offered)
      fail($sformatf("%0d records offered under light load, %0d taken", offered_total - offered,
                     accepted_total - taken));
    if (waits_over > 0 || fasts_over > 0)
      phase($sformatf("%0d records waited over %0d cycles, %0d fast decreases came over %0d cycles after their mark",
                      waits_over, LIGHT_WAIT, fasts_over, LIGHT_FAST));
    wait_limit = 0;
    fast_limit = 0;
    check(model.final_check(cycle));
  endtask

  function longint longest_interval();
    longint longest;
    longest = 0;
    foreach (model.groups[g])
      for (int k = 1; k < model.groups[g].event_times.size(); k++)
        if (model.groups[g].event_times[k] - model.groups[g].event_times[k - 1] > longest)
          longest = model.groups[g].event_times[k] - model.groups[g].event_times[k - 1];
    return longest;
  endfunction

  // Full uniform load with RATE_PERIOD 0 from a core reset, the other registers at their reset values but SCAN
  task automatic short_period_load(int scan, string figure);
    cfg_regs_t regs;
    longint taken;
    longint half;
    real per_cycle;
    regs = reset_regs();
    regs[CFG_SCAN] = 32'(scan);
    regs[CFG_RATE_PERIOD] = 32'h0;
    restart_core(regs);

    // Release the groups of earlier phases, so that the keys spread over every group
    foreach (reserved[g])
      reserved[g] = 1'b0;

    // Relax the tracker for this load. The fast decreases of the onset leave first and hold the scan back, and at
    // scan interval 3 the visits alone need more of each stream than there is, so the visits of a group come up to
    // about 1,700 cycles apart at either interval. Allow 2,048. Marks can issue some 450 cycles after they are taken,
    // and a window of 600 cycles for the order of marks around a visit covers that while the states of a group stay
    // within 4,096. The byte counts, which no update shows, differ between the orders.
    model.late_margin = SHORT_INTERVAL - model.round_cycles - model.tolerance();
    model.visit_window = SHORT_VISIT_WINDOW;
    model.candidate_limit = SHORT_CANDIDATES;
    wait_ready();
    wait_initial_round();

    // Measure once the fast decreases of the onset, one for every group, have left. They hold the streams for about
    // 2,000 cycles at scan interval 7 and 3,000 at 3, and the records taken rise until then.
    phase("full load");
    model.clear_figures();
    bytes_max = 255;
    load_mode = LOAD_FULL;
    wait_cycles(SHORT_ONSET);
    taken = accepted_total;
    wait_cycles(SHORT_WINDOW / 2);
    half = accepted_total - taken;
    wait_cycles(SHORT_WINDOW / 2);
    per_cycle = real'(accepted_total - taken) / real'(SHORT_WINDOW);
    phase($sformatf("steady window: %0d records in %0d cycles, %0d in its first half", accepted_total - taken,
                    SHORT_WINDOW, half));
    $display("FIGURE %s %.3f", figure, per_cycle);
    drain();
    check(model.final_check(cycle));
    phase($sformatf("fast decrease latency max %0d over %0d; scan updates of a group up to %0d cycles apart",
                    model.latency_max, model.fast_count, longest_interval()));
    phase($sformatf("up to %0d states of one group", model.candidates_max));
    model.visit_window = 1000;
    model.candidate_limit = MAX_CANDIDATES;
  endtask

  task automatic test_scan();
    logic [GROUP_BITS-1:0] chosen [24];
    int scripts [5][8];
    int finished;
    int fast;
    int timer;
    cfg_regs_t regs;
    longint ready_at;
    watchdog_limit = 50000;
    scripts[0] = '{2, 1, 1, 1, 1, 1, 1, 1};
    scripts[1] = '{1, 0, 0, 0, 0, 0, 0, 0};
    scripts[2] = '{2, 0, 0, 0, 0, 3, 0, 0};
    scripts[3] = '{3, 2, 0, 1, 0, 0, 2, 0};
    scripts[4] = '{1, 0, 1, 4, 0, 1, 1, 0};
    start_engine(config_of(7, 0, 0, 32'h0201, 32'h3000, 32'h9000, 32'h1000, 32'hFFFFF, 32'h0202));
    phase("scripted marks per decrease period");
    foreach (chosen[a])
      chosen[a] = random_group_in(a % SLICES, (a / SLICES + a) % BANKS_PER_SLICE);
    finished = 0;
    foreach (chosen[a]) begin
      fork
        automatic int agent = a;
        begin
          scripted_group(chosen[agent], agent % MARK_PORTS, scripts[agent % 5]);
          finished++;
        end
      join_none
    end
    wait_cycles(2 * model.round_cycles + 100);
    check_group(chosen[3]);
    check_group(chosen[10]);
    while (finished < 24)
      @(negedge clk);

    // Groups marked in every period: one fast decrease, then a timer decrease each period
    foreach (chosen[a]) begin
      if (a % 5 != 0)
        continue;
      fast = model.groups[chosen[a]].kind_count[KIND_FAST_DECREASE];
      timer = model.groups[chosen[a]].kind_count[KIND_TIMER_DECREASE];
      if (fast != 1 || timer < 7)
        fail($sformatf("group %04h marked every period: %0d fast and %0d timer decreases, expected 1 and 7 or more",
                       chosen[a], fast, timer));
      else
        phase($sformatf("group %04h marked every period: 1 fast and %0d timer decreases", chosen[a], timer));
    end
    drain();
    check(model.final_check(cycle));
    check_group(chosen[1]);

    // Marks at every distance before and after a scan visit of their group
    phase("marks swept across scan visits in every bank");
    sweep_visits(2);
    own_groups_load(2200);
    check(model.final_check(cycle));

    // Both timers start at 0, so the first visit of every group sends an update, 1.2 a cycle for each slice
    phase("core reset at scan interval 4, light load from the rise of mark_ready through the first round");
    regs = reset_regs();
    regs[CFG_SCAN] = 32'd4;
    restart_core(regs);
    wait_mark_ready();
    light_load(1'b1, 300);

    // Every visit now sends an update, 1.5 a cycle for each slice. The stream takes one a cycle from the six banks,
    // fast decreases first, so a round takes some 6 x 128 / 0.9 = 850 cycles against 512. Late visits are allowed
    // one more round.
    phase("core reset at scan interval 3 with both periods 0, light load after two rounds");
    regs[CFG_SCAN] = 32'd3;
    regs[CFG_ALPHA_PERIOD] = 32'd0;
    regs[CFG_RATE_PERIOD] = 32'd0;
    restart_core(regs);
    model.late_margin = model.round_cycles;
    wait_mark_ready();
    ready_at = cycle;
    wait_initial_round();
    while (cycle < ready_at + 2 * model.round_cycles)
      @(negedge clk);
    light_load(1'b0, 3000);

    phase("core reset at RATE_PERIOD 0 and scan interval 3");
    short_period_load(3, "records_per_cycle_rate_period_0_scan_3");
  endtask

  function int free_groups(int bank);
    int count;
    count = 0;
    for (int i = 0; i < GROUPS_PER_BANK; i++)
      if (!reserved[make_group(bank / BANKS_PER_SLICE, bank % BANKS_PER_SLICE, i)])
        count++;
    return count;
  endfunction

  // Every port starts a run of marks on one crowded bank and mixes in marks for three other banks. All marks of a port
  // for one of those banks go to one quiet group, so the fast decrease must carry the queue of the first of them. A
  // window that lets a later entry of a bank pass an earlier one shows up as a wrong queue.
  task automatic window_patterns(int rounds, int length);
    logic [GROUP_BITS-1:0] fresh [MARK_PORTS][3];
    logic [GROUP_BITS-1:0] group;
    int crowded;
    int banks [3];
    int pick;
    int quiet_marks;
    longint start;
    start = cycle;
    quiet_marks = 0;
    for (int r = 0; r < rounds; r++) begin
      crowded = urand(0, BANKS - 1);
      for (int b = 0; b < 3; b++)
        do
          banks[b] = urand(0, BANKS - 1);
        while (banks[b] == crowded || free_groups(banks[b]) < MARK_PORTS || (b > 0 && banks[b] == banks[0]) ||
               (b > 1 && banks[b] == banks[1]));

      // Offer each port's run at once
      for (int p = 0; p < MARK_PORTS; p++) begin
        for (int b = 0; b < 3; b++)
          fresh[p][b] = random_group_in(banks[b] / BANKS_PER_SLICE, banks[b] % BANKS_PER_SLICE);
        for (int m = 0; m < length; m++) begin
          pick = (m == 0 || urand(1, 100) <= 40) ? -1 : urand(0, 2);
          if (pick < 0) begin
            group = make_group(crowded / BANKS_PER_SLICE, crowded % BANKS_PER_SLICE, p);
            reserved[group] = 1'b1;
          end else begin
            group = fresh[p][pick];
            quiet_marks++;
          end
          void'(offer(p, group, BYTES_BITS'(urand(1, 255)), queue_next[p], cycle + 1));
          queue_next[p]++;
        end
      end
      wait_ports_idle(4000);
      wait_cycles(urand(0, 40));
    end
    phase($sformatf("%0d runs of %0d marks on every port, %0d marks to quiet groups, in %0d cycles", rounds, length,
                    quiet_marks, cycle - start));
  endtask

  task automatic test_window();
    watchdog_limit = 30000;
    start_engine(config_of(7, 16'h7FFF, 0));
    foreach (queue_next[p])
      queue_next[p] = QUEUE_BITS'(16 * p);
    phase("runs on a crowded bank with two-mark groups in other banks, on every port");
    window_patterns(80, 8);
    drain();
    check(model.final_check(cycle));

    phase("core reset at RATE_PERIOD 0");
    short_period_load(7, "records_per_cycle_rate_period_0");
  endtask

  // Bank s of slice s, for s from 0 to 5, each port on its own group at the end of the bank, which the scan reaches
  // last. No mark then waits, and two or three ports keep the FIFO from running dry.
  task automatic busy_banks_load();
    logic [GROUP_BITS-1:0] group;
    for (int p = 0; p < MARK_PORTS; p++) begin
      filler_groups[p].delete();
      ready_probes[p].delete();
      burst_left[p] = 0;
      queue_next[p] = QUEUE_BITS'(16 * p);
      group = make_group(p % BANKS_PER_SLICE, p % BANKS_PER_SLICE, GROUPS_PER_BANK - 1 - p / BANKS_PER_SLICE);
      reserved[group] = 1'b1;
      filler_groups[p].push_back(group);
    end
    load_mode = LOAD_OWN;
  endtask

  // First scan updates of index 0 in the given banks, as cycles after a start, or "none"
  function string first_updates(logic [GROUP_BITS-1:0] groups [$], longint start);
    longint low;
    longint high;
    longint seen;
    int found;
    found = 0;
    foreach (groups[i])
      if (model.groups[groups[i]].events > 0) begin
        seen = model.groups[groups[i]].event_times[0] - start;
        low = (found == 0 || seen < low) ? seen : low;
        high = (found == 0 || seen > high) ? seen : high;
        found++;
      end
    if (found == 0)
      return "none";
    return $sformatf("%0d to %0d cycles in %0d banks", low, high, found);
  endfunction

  // The first forced scan step after a core reset needs no marks, so a bank that issues a mark in every slot must still
  // send its first scan update soon after two steps fall due. Counted from the rise of mark_ready, the bank sends its
  // other credits one a cycle and starts within 16 cycles, two steps are due 2 x (scan_interval + 1) cycles later, the
  // forced step reaches rate_valid 8 cycles after I, and up to 16 more go to the bank's own fast decreases and to the
  // other banks of the slice, which the arbiter takes in turn.
  task automatic busy_start_check();
    logic [GROUP_BITS-1:0] busy [$];
    logic [GROUP_BITS-1:0] idle [$];
    longint rise;
    longint taken;
    int bound;
    int count;
    while (core_rise == 0 || ready_rise < core_rise)
      @(negedge clk);
    rise = ready_rise;
    taken = accepted_total;
    bound = 16 + 2 * (int'(model.cfg.scan_interval) + 1) + 8 + 16;
    phase($sformatf("mark_ready rose, bank s of slice s busy for s from 0 to 5, first scan updates due in %0d cycles",
                    bound));
    for (int b = 0; b < BANKS_PER_SLICE; b++) begin
      busy.push_back(make_group(b, b, 0));
      idle.push_back(make_group(6, b, 0));
    end
    do begin
      @(negedge clk);
      count = 0;
      foreach (busy[i])
        if (model.groups[busy[i]].events > 0)
          count++;
    end while (count < busy.size() && cycle < rise + bound);
    load_mode = LOAD_NONE;
    foreach (busy[i])
      if (model.groups[busy[i]].events == 0)
        fail($sformatf("bank %0d.%0d, kept busy with marks, sent no scan update within %0d cycles of mark_ready rising",
                       slice_of(busy[i]), bank_of(busy[i]), bound));

    // The idle banks of slice 6 issue their first step as soon as it is due
    phase($sformatf("%0d records taken; first scan updates after the rise: busy %s, idle %s", accepted_total - taken,
                    first_updates(busy, rise), first_updates(idle, rise)));
    busy_checked = 1'b1;
  endtask

  task automatic test_hot_group();
    logic [GROUP_BITS-1:0] hot;
    logic [GROUP_BITS-1:0] neighbour;
    longint start;
    longint taken;
    watchdog_limit = 40000;
    model.read_margin = 600;

    // Busy banks from the first cycle that marks are taken after the core reset
    busy_banks_load();
    fork
      busy_start_check();
    join_none
    start_engine(config_of(3, long_period(11), 0));
    while (!busy_checked)
      @(negedge clk);
    wait_ports_idle(2000);

    hot = random_group_in(3, 1);
    do
      neighbour = make_group(3, 1, urand(0, GROUPS_PER_BANK - 1));
    while (neighbour == hot);
    model.set_uniform(hot);
    for (int i = 0; i < 64; i++)
      hot_keys.push_back(key_for_group(hot));
    hot_bytes = 16'd3;
    hot_queue = 8'hA5;
    check_group(hot);
    check_group(neighbour);

    phase($sformatf("all ports mark group %04h", hot));
    start = cycle;
    taken = accepted_total;
    load_mode = LOAD_HOT;
    wait_cycles(600);
    check_group(hot);
    check_group(neighbour);
    while (cycle < start + 2500)
      @(negedge clk);
    phase($sformatf("%0d records taken in %0d cycles", accepted_total - taken, cycle - start));
    drain();
    check(model.final_check(cycle));
    check_group(hot);
    check_group(neighbour);
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] value;
    cfg_regs_t regs;
    watchdog_limit = 30000;
    phase("reset");
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (24) @(negedge pclk);
    started = 1'b1;
    presetn = 1'b1;
    repeat (3) @(negedge pclk);

    // Reset values and STATUS while the core is in reset
    phase("reset values");
    for (int i = 0; i < CFG_REGS; i++)
      expect_register(i, REG_RESET[i]);
    read_status(status);
    if (!status[STATUS_CORE_RESET] || !status[STATUS_CFG_LOST])
      fail($sformatf("STATUS %08h with the core in reset, expected core_reset and cfg_lost", status));

    // Field masks
    phase("register fields");
    apb_regs = reset_regs();
    for (int i = 0; i < CFG_REGS; i++) begin
      write_register(i, 32'hFFFF_FFFF);
      expect_register(i, CFG_FIELD_MASK[i]);
      value = $urandom;
      write_register(i, value);
      expect_register(i, value & CFG_FIELD_MASK[i]);
      apb_read(reg_addr(i) | 17'h3, data);
      if (data != (value & CFG_FIELD_MASK[i]))
        fail($sformatf("register %0d at a byte offset reads %08h, expected %08h", i, data, value & CFG_FIELD_MASK[i]));
      write_register(i, 32'h0);
      expect_register(i, 32'h0);
    end

    // Error responses
    phase("error responses");
    foreach (UNMAPPED[i])
      apb_read(UNMAPPED[i], data, 1'b1);
    apb_write(STATUS_ADDR, 32'hFFFF_FFFF, 1'b1);
    apb_write(17'h1F830, 32'hFFFF_FFFF, 1'b1);
    apb_write(group_addr(make_group(5, 4, 35), 1), 32'hFFFF_FFFF, 1'b1);
    for (int i = 0; i < CFG_REGS; i++)
      expect_register(i, 32'h0);

    // Configuration to run with, RATE_AI written twice while pending
    phase("configuration and core start");
    regs = config_of(3, long_period(9), 0, 32'h0305, 32'h4444, 32'h5555, 32'h8000, 32'hC0000, 32'h0203);
    for (int i = 0; i < CFG_REGS; i++)
      write_register(i, regs[i]);
    core_regs = apb_regs;
    release_core();
    write_register(CFG_RATE_AI, 32'h1111);
    write_register(CFG_RATE_AI, 32'h2468);
    core_regs = apb_regs;
    model.set_cfg(decode_cfg(core_regs));
    wait_ready();
    for (int i = 0; i < CFG_REGS; i++)
      expect_register(i, apb_regs[i]);
    wait_initial_round();
    load_mode = LOAD_RANDOM;
    load_percent = 10;
    wait_cycles(400);
    drain();
    check(model.final_check(cycle));
    check_group(make_group(1, 5, 86));
  endtask

  // Run
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    mark_valid = '0;
    mark_data = '0;
    rate_ready = '1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    foreach (hold[s]) begin
      hold[s] = 1'b0;
      shown_at[s] = 0;
      data_seen[s] = '0;
    end
    foreach (reserved[g])
      reserved[g] = 1'b0;
    foreach (accepted_port[p]) begin
      accepted_port[p] = 0;
      ready_fell[p] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_group=%h", trace_group))
      trace_group = -1;
    void'($urandom(seed));
    model = new();
    build_key_table();
    phase($sformatf("seed %0d, clk period %.3f ns", seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "collide": test_collide();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "held_rate": test_held_rate();
      "group_read": test_group_read();
      "dither": test_dither();
      "scan": test_scan();
      "hot_group": test_hot_group();
      "apb": test_apb();
      "window": test_window();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    phase($sformatf("%0d cycles, %0d marks taken, %0d updates, %0d fast decreases", cycle, accepted_total,
                    model.update_count, model.fast_count));
    if (!stopping) begin
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %s had %0d error(s)", test_name, errors);
      $finish;
    end
  end

endmodule
