// Flow group bank

module cce_bank
  import cce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SLICE_BITS-1:0]  slice_id,
  input  logic [BANK_BITS-1:0]   bank_id,
  input  logic [1:0]             lane_valid,
  input  logic [2*LANE_BITS-1:0] lane_data,
  output logic                   credit,
  input  logic                   cfg_ready,
  input  logic [7:0]             scan_interval,
  input  logic [TIMER_BITS-1:0]  alpha_period,
  input  logic [TIMER_BITS-1:0]  rate_period,
  input  logic [3:0]             alpha_shift,
  input  logic [3:0]             cong_shift,
  input  logic [RATE_BITS-1:0]   rate_ai,
  input  logic [RATE_BITS-1:0]   rate_hai,
  input  logic [RATE_BITS-1:0]   rate_min,
  input  logic [RATE_BITS-1:0]   rate_max,
  input  logic [STAGE_BITS-1:0]  fr_stages,
  input  logic [STAGE_BITS-1:0]  ai_stages,
  input  logic [PRBS_BITS-1:0]   dither_mask,
  input  logic                   dbg_valid,
  input  logic [INDEX_BITS-1:0]  dbg_index,
  output logic                   dbg_done,
  output logic [2*WORD_BITS-1:0] dbg_data,
  output logic                   upd_valid,
  output logic [UPDATE_BITS-1:0] upd_data,
  output logic                   upd_fast,
  input  logic                   upd_pop
);

  localparam int QUEUE_COUNT_BITS = $clog2(UPDATE_QUEUE_DEPTH + 1);
  localparam int STARTUP_BITS = $clog2(FIFO_DEPTH);
  localparam int SEED_SHIFT = PRBS_BITS - SLICE_BITS - BANK_BITS;
  localparam logic [1:0] MAX_DUE = 2'd3;

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [WORD_BITS-1:0]  word_t;

  typedef struct packed {
    logic [QUEUE_BITS-1:0] queue_id;
    logic [STAGE_BITS-1:0] stage;
    logic [ALPHA_BITS-1:0] alpha;
    logic [RATE_BITS-1:0]  target;
    logic [RATE_BITS-1:0]  rate;
  } word_a_t;

  localparam word_a_t WORD_A_INIT = '{
    queue_id: '0,
    stage: '0,
    alpha: ALPHA_INIT,
    target: RATE_INIT,
    rate: RATE_INIT
  };
  localparam word_t WORD_B_INIT = word_t'(1) << 62;

  // Locate the word A fields used here
  localparam int ALPHA_LSB = 2 * RATE_BITS;
  localparam int STAGE_LSB = ALPHA_LSB + ALPHA_BITS;
  localparam int QUEUE_LSB = STAGE_LSB + STAGE_BITS;

  // Initialize both SRAMs after reset
  logic   init_active;
  index_t init_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 1'b1;
      if (init_address == '1) begin
        init_active <= 1'b0;
      end
    end
  end

  // Return the FIFO credits once configured
  logic                    running;
  logic                    startup_credit;
  logic [STARTUP_BITS-1:0] startup_count;

  assign startup_credit = !init_active && cfg_ready && !running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      startup_count <= '0;
    end else if (startup_credit) begin
      startup_count <= startup_count + 1'b1;
      if (startup_count == '1) begin
        running <= 1'b1;
      end
    end
  end

  // Buffer the lane records
  logic                  head_valid;
  logic [LANE_BITS-1:0]  head_data;
  logic                  issue_mark;
  index_t                head_index;
  logic [BYTES_BITS-1:0] head_bytes;
  logic [QUEUE_BITS-1:0] head_queue;

  cce_ingress_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write_valid(lane_valid),
    .write_data (lane_data),
    .read_enable(issue_mark),
    .read_valid (head_valid),
    .read_data  (head_data)
  );

  assign head_index = head_data[LANE_BITS-1:BYTES_BITS+QUEUE_BITS];
  assign head_bytes = head_data[BYTES_BITS+QUEUE_BITS-1:QUEUE_BITS];
  assign head_queue = head_data[QUEUE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= startup_credit || issue_mark;
    end
  end

  // Count scan steps due
  logic       scan_running;
  logic       scan_tick;
  logic       issue_scan;
  logic [7:0] interval_count;
  logic [1:0] due_count;
  logic [1:0] due_left;

  assign scan_running = running && cfg_ready;
  assign scan_tick = scan_running && (interval_count >= scan_interval);
  assign due_left = due_count - {1'b0, issue_scan};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_count <= '0;
      due_count <= '0;
    end else begin
      if (scan_running) begin
        interval_count <= scan_tick ? '0 : interval_count + 1'b1;
      end
      due_count <= (scan_tick && due_left != MAX_DUE) ? due_left + 1'b1 : due_left;
    end
  end

  // Step the scan pointer and PRBS
  index_t                scan_index;
  logic [PRBS_BITS-1:0]  prbs;
  logic [PRBS_BITS-1:0]  prbs_advanced;

  cce_lfsr #(
    .WIDTH     (PRBS_BITS),
    .POLY      (15'h4001),
    .DATA_WIDTH(PRBS_STEPS),
    .GALOIS    (1'b0)
  ) u_prbs (
    .data_in  ('0),
    .state_in (prbs),
    .state_out(prbs_advanced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_index <= '0;
      prbs <= PRBS_SEED ^ {slice_id, bank_id, SEED_SHIFT'(0)};
    end else if (issue_scan) begin
      scan_index <= scan_index + 1'b1;
      prbs <= prbs_advanced;
    end
  end

  // Hold the group read request
  logic   dbg_pending;
  logic   issue_dbg;
  index_t dbg_pending_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_pending <= 1'b0;
    end else if (dbg_valid) begin
      dbg_pending <= 1'b1;
    end else if (issue_dbg) begin
      dbg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dbg_valid) begin
      dbg_pending_index <= dbg_index;
    end
  end

  // Declare the stage registers
  logic   r_mark;
  logic   r_scan;
  logic   r_dbg;
  index_t r_index;
  logic [BYTES_BITS-1:0] r_bytes;
  logic [QUEUE_BITS-1:0] r_queue;
  logic [PRBS_BITS-1:0]  r_prbs;

  logic   m_mark;
  logic   m_scan;
  logic   m_dbg;
  index_t m_index;
  logic [BYTES_BITS-1:0] m_bytes;
  logic [QUEUE_BITS-1:0] m_queue;
  logic [TIMER_BITS-1:0] m_alpha_reload;
  logic [TIMER_BITS-1:0] m_rate_reload;
  logic   m_forward_x1;
  logic   m_forward_x2;
  logic   m_take_w;
  logic   m_take_w1;
  logic signed [ALPHA_BITS:0] m_alpha_difference;
  word_t  m_word_a;
  word_t  m_word_b;

  logic    x1_valid;
  logic    x1_writes_b;
  logic    x1_writes_a;
  logic    x1_fast;
  logic    x1_timer_decrease;
  logic    x1_increase;
  logic    x1_take_w;
  index_t  x1_index;
  logic [QUEUE_BITS-1:0] x1_queue;
  word_a_t x1_word_a;
  word_t   x1_word_b;

  logic    x2_valid;
  logic    x2_writes_a;
  logic    x2_push;
  logic [1:0] x2_kind;
  index_t  x2_index;
  word_t   x2_word_b;

  logic    w_write;
  index_t  w_index;
  word_t   w_word_a;

  logic    w1_write;
  index_t  w1_index;
  word_t   w1_word_a;

  logic    fast_decrease;
  logic    timer_decrease;
  logic    increase;

  // Look one cycle ahead for busy groups and queue room
  // The issue checks come from registers to keep them off the path to the
  // SRAM read address. Each flag is worked out for the stage contents of the
  // next cycle, where the operation issued now sits in R.
  logic [3:0]   ahead_valid;
  index_t [3:0] ahead_index;
  index_t       dbg_index_next;
  logic         scan_busy;
  logic         dbg_busy;
  logic         scan_busy_next;
  logic         dbg_busy_next;

  assign ahead_valid = {r_mark || r_scan || r_dbg, m_mark || m_scan || m_dbg, x1_valid, x2_valid};
  assign ahead_index = {r_index, m_index, x1_index, x2_index};
  assign dbg_index_next = dbg_valid ? dbg_index : dbg_pending_index;

  function automatic logic group_ahead(index_t index, logic [3:0] valid, index_t [3:0] indexes);
    logic busy;
    busy = 1'b0;
    for (int stage = 0; stage < 4; stage++) begin
      busy = busy || (valid[stage] && indexes[stage] == index);
    end
    return busy;
  endfunction

  assign scan_busy_next = issue_scan ? group_ahead(scan_index + 1'b1, ahead_valid, ahead_index)
                                    : group_ahead(scan_index, ahead_valid, ahead_index)
                                      || issue_mark && head_index == scan_index
                                      || issue_dbg && dbg_pending_index == scan_index;
  assign dbg_busy_next = group_ahead(dbg_index_next, ahead_valid, ahead_index)
                      || issue_mark && head_index == dbg_index_next
                      || issue_scan && scan_index == dbg_index_next;

  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic [QUEUE_COUNT_BITS-1:0] queue_count_next;
  logic [QUEUE_COUNT_BITS-1:0] queue_free_next;
  logic [2:0]                  queue_claims_next;
  logic                        queue_room;
  logic                        queue_room_next;
  logic                        x1_push;

  assign queue_count_next = queue_count + QUEUE_COUNT_BITS'(x2_push) - QUEUE_COUNT_BITS'(upd_pop && upd_valid);
  assign queue_free_next = QUEUE_COUNT_BITS'(UPDATE_QUEUE_DEPTH) - queue_count_next;
  assign queue_claims_next = 3'(issue_mark || issue_scan)
                          + 3'(r_mark || r_scan)
                          + 3'(m_mark || m_scan)
                          + 3'(fast_decrease || timer_decrease || increase)
                          + 3'(x1_push);
  assign queue_room_next = queue_free_next > QUEUE_COUNT_BITS'(queue_claims_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_busy <= 1'b0;
      dbg_busy <= 1'b0;
      queue_room <= 1'b1;
    end else begin
      scan_busy <= scan_busy_next;
      dbg_busy <= dbg_busy_next;
      queue_room <= queue_room_next;
    end
  end

  // Count the marks owed before a forced step
  // A forced step takes a slot from a waiting mark only once max(scan_interval, 1)
  // marks have issued since the last scan step. While the update queue admits few
  // operations, steps stay forced, and without this share they would take every
  // admitted slot and stop the marks for good.
  logic [7:0] marks_owed;
  logic       marks_paid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks_owed <= '0;
      marks_paid <= 1'b1;
    end else if (issue_scan) begin
      marks_owed <= (scan_interval == '0) ? 8'd1 : scan_interval;
      marks_paid <= 1'b0;
    end else if (issue_mark && !marks_paid) begin
      marks_owed <= marks_owed - 1'b1;
      marks_paid <= marks_owed == 8'd1;
    end
  end

  // Choose the operation to issue
  logic dbg_ready;
  logic scan_ready;
  logic scan_forced;
  logic scan_first;
  logic mark_blocked;
  logic mark_ready;
  logic issue_valid;
  index_t issue_index;

  assign dbg_ready = dbg_pending && !init_active && !dbg_busy;
  assign scan_ready = scan_running && due_count != '0 && queue_room && !scan_busy;
  assign scan_forced = scan_running && due_count[1];

  // Hold a mark behind a scan step of its group in R, and behind a pending
  // group read or forced scan step of its group, so that neither starves.
  assign mark_blocked = r_scan && r_index == head_index
                     || dbg_pending && dbg_pending_index == head_index
                     || scan_forced && scan_index == head_index;
  assign mark_ready = running && head_valid && queue_room && !mark_blocked;

  assign scan_first = scan_forced && marks_paid;
  assign issue_dbg = dbg_ready;
  assign issue_scan = !dbg_ready && scan_ready && (scan_first || !mark_ready);
  assign issue_mark = !dbg_ready && !(scan_first && scan_ready) && mark_ready;
  assign issue_valid = issue_dbg || issue_scan || issue_mark;

  always_comb begin
    if (issue_dbg) begin
      issue_index = dbg_pending_index;
    end else if (issue_scan) begin
      issue_index = scan_index;
    end else begin
      issue_index = head_index;
    end
  end

  // Register the issued operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_mark <= 1'b0;
      r_scan <= 1'b0;
      r_dbg <= 1'b0;
    end else begin
      r_mark <= issue_mark;
      r_scan <= issue_scan;
      r_dbg <= issue_dbg;
    end
  end

  always_ff @(posedge clk) begin
    r_index <= issue_index;
    r_bytes <= head_bytes;
    r_queue <= head_queue;
    r_prbs <= prbs_advanced;
  end

  // Read both words at issue
  word_t  sram_a_read_data;
  word_t  sram_b_read_data;
  logic   sram_b_write;
  index_t sram_b_write_address;
  word_t  sram_b_write_data;
  logic   sram_a_write;
  index_t sram_a_write_address;
  word_t  sram_a_write_data;

  cce_sram_128x64 u_sram_a (
    .clk         (clk),
    .read_enable (issue_valid),
    .read_addr   (issue_index),
    .read_data   (sram_a_read_data),
    .write_enable(sram_a_write),
    .write_addr  (sram_a_write_address),
    .write_data  (sram_a_write_data)
  );

  cce_sram_128x64 u_sram_b (
    .clk         (clk),
    .read_enable (issue_valid),
    .read_addr   (issue_index),
    .read_data   (sram_b_read_data),
    .write_enable(sram_b_write),
    .write_addr  (sram_b_write_address),
    .write_data  (sram_b_write_data)
  );

  // Take the newest word A of a group still being written
  // A mark issued two to five cycles after a scan step of its group read
  // word A before the scan wrote it. It takes the scan's word A at exactly
  // one place: in X1 from W (two cycles), in M from W (three), in M from the
  // register behind W (four) and in R from that register (five).
  logic  r_take_w1;
  word_t r_word_a;

  assign r_take_w1 = w1_write && w1_index == r_index;
  assign r_word_a = r_take_w1 ? w1_word_a : sram_a_read_data;

  // Start the EWMA beside the read
  // Scan steps never need forwarding or bypass because the issue stage holds
  // them behind every operation of their group, so the stored words serve.
  logic [SUM_BITS-1:0]        scaled_sum;
  logic [ALPHA_BITS-1:0]      congestion;
  logic signed [ALPHA_BITS:0] alpha_difference;

  assign scaled_sum = sram_b_read_data[SUM_BITS-1:0] >> cong_shift;
  assign congestion = (scaled_sum[SUM_BITS-1:ALPHA_BITS] != '0) ? '1 : scaled_sum[ALPHA_BITS-1:0];
  assign alpha_difference = signed'({1'b0, congestion}) - signed'({1'b0, sram_a_read_data[ALPHA_LSB +: ALPHA_BITS]});

  // Compare with the operations ahead for forwarding and bypass
  always_ff @(posedge clk) begin
    m_forward_x1 <= (m_mark || m_scan) && m_index == r_index;
    m_forward_x2 <= x1_writes_b && x1_index == r_index;
    m_take_w <= x2_writes_a && x2_index == r_index;
    m_take_w1 <= w_write && w_index == r_index;
  end

  // Register the read words next to the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_mark <= 1'b0;
      m_scan <= 1'b0;
      m_dbg <= 1'b0;
    end else begin
      m_mark <= r_mark;
      m_scan <= r_scan;
      m_dbg <= r_dbg;
    end
  end

  always_ff @(posedge clk) begin
    m_index <= r_index;
    m_bytes <= r_bytes;
    m_queue <= r_queue;
    m_alpha_reload <= alpha_period + (r_prbs & dither_mask);
    m_rate_reload <= rate_period + (r_prbs & dither_mask);
    m_word_a <= r_word_a;
    m_word_b <= sram_b_read_data;
    m_alpha_difference <= alpha_difference;
  end

  // Merge word B
  word_t   word_b_newest;
  word_t   word_b_next;
  word_a_t word_a_at_merge;
  logic [ALPHA_BITS-1:0] alpha_next;

  always_comb begin
    if (m_forward_x1) begin
      word_b_newest = x1_word_b;
    end else if (m_forward_x2) begin
      word_b_newest = x2_word_b;
    end else begin
      word_b_newest = m_word_b;
    end
  end

  cce_bank_merge u_merge (
    .mark            (m_mark),
    .scan            (m_scan),
    .bytes           (m_bytes),
    .word_b          (word_b_newest),
    .stored_word_b   (m_word_b),
    .stored_alpha    (m_word_a[ALPHA_LSB +: ALPHA_BITS]),
    .alpha_difference(m_alpha_difference),
    .alpha_reload    (m_alpha_reload),
    .rate_reload     (m_rate_reload),
    .alpha_shift     (alpha_shift),
    .word_b_next     (word_b_next),
    .alpha_next      (alpha_next),
    .fast_decrease   (fast_decrease),
    .timer_decrease  (timer_decrease),
    .increase        (increase)
  );

  // Write word B at the end of M
  assign sram_b_write = init_active || m_mark || m_scan;
  assign sram_b_write_address = init_active ? init_address : m_index;
  assign sram_b_write_data = init_active ? WORD_B_INIT : word_b_next;

  // Carry the new alpha of a scan step into word A
  always_comb begin
    if (m_take_w) begin
      word_a_at_merge = word_a_t'(w_word_a);
    end else if (m_take_w1) begin
      word_a_at_merge = word_a_t'(w1_word_a);
    end else begin
      word_a_at_merge = word_a_t'(m_word_a);
    end
    if (m_scan) begin
      word_a_at_merge.alpha = alpha_next;
    end
  end

  assign x1_push = x1_fast || x1_timer_decrease || x1_increase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
      x1_writes_b <= 1'b0;
      x1_writes_a <= 1'b0;
      x1_fast <= 1'b0;
      x1_timer_decrease <= 1'b0;
      x1_increase <= 1'b0;
    end else begin
      x1_valid <= m_mark || m_scan || m_dbg;
      x1_writes_b <= m_mark || m_scan;
      x1_writes_a <= fast_decrease || m_scan;
      x1_fast <= fast_decrease;
      x1_timer_decrease <= timer_decrease;
      x1_increase <= increase;
    end
  end

  always_ff @(posedge clk) begin
    x1_take_w <= x2_writes_a && x2_index == m_index;
    x1_index <= m_index;
    x1_queue <= m_queue;
    x1_word_a <= word_a_at_merge;
    x1_word_b <= word_b_next;
  end

  // Apply the rate law over X1 and X2
  word_t word_a_next;
  word_t word_a_at_x1;

  assign word_a_at_x1 = x1_take_w ? w_word_a : x1_word_a;

  cce_rate_law u_rate_law (
    .clk          (clk),
    .word_a       (word_a_at_x1),
    .decrease     (x1_fast || x1_timer_decrease),
    .increase     (x1_increase),
    .fast_decrease(x1_fast),
    .mark_queue   (x1_queue),
    .rate_ai      (rate_ai),
    .rate_hai     (rate_hai),
    .rate_min     (rate_min),
    .rate_max     (rate_max),
    .fr_stages    (fr_stages),
    .ai_stages    (ai_stages),
    .word_a_next  (word_a_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x2_valid <= 1'b0;
      x2_writes_a <= 1'b0;
      x2_push <= 1'b0;
      x2_kind <= KIND_INCREASE;
    end else begin
      x2_valid <= x1_valid;
      x2_writes_a <= x1_writes_a;
      x2_push <= x1_push;
      x2_kind <= x1_fast ? KIND_FAST_DECREASE : x1_timer_decrease ? KIND_TIMER_DECREASE : KIND_INCREASE;
    end
  end

  always_ff @(posedge clk) begin
    x2_index <= x1_index;
    x2_word_b <= x1_word_b;
  end

  // Queue the update at the end of X2
  // Send stages above 31 as 31, because the record has five stage bits.
  logic [STAGE_BITS-1:0]        update_stage;
  logic [UPDATE_STAGE_BITS-1:0] update_stage_sent;
  logic [UPDATE_BITS-1:0]       update_record;

  assign update_stage = word_a_next[STAGE_LSB +: STAGE_BITS];
  assign update_stage_sent = (update_stage[STAGE_BITS-1:UPDATE_STAGE_BITS] != '0) ? '1
                           : update_stage[UPDATE_STAGE_BITS-1:0];

  assign update_record = {
    slice_id,
    bank_id,
    x2_index,
    word_a_next[RATE_BITS-1:0],
    word_a_next[QUEUE_LSB +: QUEUE_BITS],
    x2_kind,
    update_stage_sent
  };

  cce_update_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (x2_push),
    .push_data (update_record),
    .push_fast (x2_kind == KIND_FAST_DECREASE),
    .pop       (upd_pop),
    .head_valid(upd_valid),
    .head_data (upd_data),
    .head_fast (upd_fast),
    .count     (queue_count)
  );

  // Register word A for its write in W
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write <= 1'b0;
      w1_write <= 1'b0;
    end else begin
      w_write <= x2_writes_a;
      w1_write <= w_write;
    end
  end

  always_ff @(posedge clk) begin
    w_index <= x2_index;
    w_word_a <= word_a_next;
    w1_index <= w_index;
    w1_word_a <= w_word_a;
  end

  assign sram_a_write = init_active || w_write;
  assign sram_a_write_address = init_active ? init_address : w_index;
  assign sram_a_write_data = init_active ? word_t'(WORD_A_INIT) : w_word_a;

  // Return a group read from the M registers
  assign dbg_done = m_dbg;
  assign dbg_data = {m_word_b, m_word_a};

endmodule
