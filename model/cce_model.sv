// Provins-CCE reference model

package cce_model;

  import cce_pkg::*;

  // Values of the interface page, kept apart from the design package
  localparam int                    CRC_BITS = 24;
  localparam logic [CRC_BITS-1:0]   CRC_POLY = 24'h864CFB;
  localparam logic [CRC_BITS-1:0]   CRC_START = 24'hFFFFFF;
  localparam int                    UPDATE_STAGE_MAX = 31;
  localparam logic [14:0]           LFSR_SEED = 15'h4D2B;
  localparam int                    LFSR_STEPS = 8;
  localparam logic [19:0]           RATE_START = 20'hFFFFF;
  localparam logic [9:0]            ALPHA_START = 10'd1023;
  localparam logic [31:0]           REG_RESET [10] = '{
    32'h0000_0007,
    32'h0000_7FFF,
    32'h0000_7FFF,
    32'h0000_0404,
    32'h0000_0400,
    32'h0000_2000,
    32'h0000_0100,
    32'h000F_FFFF,
    32'h0000_0505,
    32'h0000_0000
  };

  // Records and updates
  typedef struct packed {
    logic [KEY_BITS-1:0]   key;
    logic [BYTES_BITS-1:0] bytes;
    logic [QUEUE_BITS-1:0] queue;
  } mark_record_t;

  typedef struct packed {
    logic [GROUP_BITS-1:0] group;
    logic [RATE_BITS-1:0]  rate;
    logic [QUEUE_BITS-1:0] queue;
    logic [1:0]            kind;
    logic [4:0]            stage;
  } update_t;

  // Group words
  typedef struct packed {
    logic [QUEUE_BITS-1:0] queue;
    logic [STAGE_BITS-1:0] stage;
    logic [ALPHA_BITS-1:0] alpha;
    logic [RATE_BITS-1:0]  target;
    logic [RATE_BITS-1:0]  rate;
  } word_a_t;

  typedef struct packed {
    logic                  marked;
    logic                  quiet;
    logic [TIMER_BITS-1:0] rate_timer;
    logic [TIMER_BITS-1:0] alpha_timer;
    logic [SUM_BITS-1:0]   byte_count;
    logic [SUM_BITS-1:0]   cong_sum;
  } word_b_t;

  // Word w of a group read is bits 32w+31:32w of this value
  typedef struct packed {
    word_b_t b;
    word_a_t a;
  } group_state_t;

  // Configuration in force
  typedef struct packed {
    logic [7:0]            scan_interval;
    logic [TIMER_BITS-1:0] alpha_period;
    logic [TIMER_BITS-1:0] rate_period;
    logic [3:0]            alpha_shift;
    logic [3:0]            cong_shift;
    logic [RATE_BITS-1:0]  rate_ai;
    logic [RATE_BITS-1:0]  rate_hai;
    logic [RATE_BITS-1:0]  rate_min;
    logic [RATE_BITS-1:0]  rate_max;
    logic [5:0]            fr_stages;
    logic [5:0]            ai_stages;
    logic [TIMER_BITS-1:0] dither;
  } cfg_t;

  typedef logic [31:0] cfg_regs_t [CFG_REGS];

  localparam logic [31:0] CFG_FIELD_MASK [CFG_REGS] = '{
    32'h0000_00FF,
    32'h0000_7FFF,
    32'h0000_7FFF,
    32'h0000_0F0F,
    32'h000F_FFFF,
    32'h000F_FFFF,
    32'h000F_FFFF,
    32'h000F_FFFF,
    32'h0000_3F3F,
    32'h0000_7FFF
  };

  localparam logic [16:0] REG_BASE = 17'h1F800;
  localparam logic [16:0] STATUS_ADDR = 17'h1F840;
  localparam int STATUS_CFG_LOST = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_CFG_BUSY = 2;

  // Address helpers
  function automatic logic [16:0] reg_addr(int index);
    return REG_BASE + 17'(index * 4);
  endfunction

  function automatic logic [16:0] group_addr(logic [GROUP_BITS-1:0] group, int word);
    return {group, 2'(word), 2'b00};
  endfunction

  function automatic int slice_of(logic [GROUP_BITS-1:0] group);
    return int'(group[12:10]);
  endfunction

  function automatic int bank_of(logic [GROUP_BITS-1:0] group);
    return int'(group[9:7]);
  endfunction

  function automatic bit group_exists(logic [GROUP_BITS-1:0] group);
    return bank_of(group) < BANKS_PER_SLICE;
  endfunction

  function automatic int index_of(logic [GROUP_BITS-1:0] group);
    return int'(group[6:0]);
  endfunction

  // Flow group hash, one key bit per step from the top
  function automatic logic [CRC_BITS-1:0] key_crc(logic [KEY_BITS-1:0] key);
    logic [CRC_BITS-1:0] state;
    logic                feedback;
    state = CRC_START;
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = state[CRC_BITS-1] ^ key[i];
      state = {state[CRC_BITS-2:0], 1'b0} ^ (feedback ? CRC_POLY : '0);
    end
    return state;
  endfunction

  function automatic logic [2:0] crc_bank(logic [CRC_BITS-1:0] crc);
    return 3'((int'(crc[20:13]) * 6) >> 8);
  endfunction

  function automatic logic [GROUP_BITS-1:0] crc_group(logic [CRC_BITS-1:0] crc);
    return {crc[23:21], crc_bank(crc), crc[6:0]};
  endfunction

  function automatic logic [GROUP_BITS-1:0] flow_group(logic [KEY_BITS-1:0] key);
    return crc_group(key_crc(key));
  endfunction

  // Bank PRBS
  function automatic logic [PRBS_BITS-1:0] prbs_seed(int slice, int bank);
    return LFSR_SEED ^ {3'(slice), 3'(bank), 9'h000};
  endfunction

  function automatic logic [PRBS_BITS-1:0] prbs_advance(logic [PRBS_BITS-1:0] state, int steps);
    for (int i = 0; i < steps; i++)
      state = {state[13:0], state[14] ^ state[13]};
    return state;
  endfunction

  // Configuration registers
  function automatic cfg_regs_t reset_regs();
    cfg_regs_t regs;
    for (int i = 0; i < CFG_REGS; i++)
      regs[i] = REG_RESET[i];
    return regs;
  endfunction

  function automatic cfg_t decode_cfg(cfg_regs_t regs);
    cfg_t cfg;
    cfg.scan_interval = regs[CFG_SCAN][7:0];
    cfg.alpha_period = regs[CFG_ALPHA_PERIOD][14:0];
    cfg.rate_period = regs[CFG_RATE_PERIOD][14:0];
    cfg.alpha_shift = regs[CFG_GAIN][3:0];
    cfg.cong_shift = regs[CFG_GAIN][11:8];
    cfg.rate_ai = regs[CFG_RATE_AI][19:0];
    cfg.rate_hai = regs[CFG_RATE_HAI][19:0];
    cfg.rate_min = regs[CFG_RATE_MIN][19:0];
    cfg.rate_max = regs[CFG_RATE_MAX][19:0];
    cfg.fr_stages = regs[CFG_STAGES][5:0];
    cfg.ai_stages = regs[CFG_STAGES][13:8];
    cfg.dither = regs[CFG_DITHER][14:0];
    return cfg;
  endfunction

  // Group state after initialization
  function automatic group_state_t initial_state();
    group_state_t state;
    state = '0;
    state.a.rate = RATE_START;
    state.a.target = RATE_START;
    state.a.alpha = ALPHA_START;
    state.b.quiet = 1'b1;
    return state;
  endfunction

  function automatic logic [31:0] read_word(group_state_t state, int word);
    return state[32*word +: 32];
  endfunction

  function automatic logic [SUM_BITS-1:0] add_saturated(logic [SUM_BITS-1:0] sum, logic [BYTES_BITS-1:0] bytes);
    int total;
    total = int'(sum) + int'(bytes);
    return (total > 32'hFFFF) ? 16'hFFFF : 16'(total);
  endfunction

  function automatic logic [RATE_BITS-1:0] decreased_rate(logic [RATE_BITS-1:0] rate, logic [ALPHA_BITS-1:0] alpha,
                                                          logic [RATE_BITS-1:0] rate_min);
    longint cut;
    longint result;
    cut = (longint'(rate) * longint'(alpha)) >> 11;
    result = longint'(rate) - cut;
    if (result < longint'(rate_min))
      result = longint'(rate_min);
    return 20'(result);
  endfunction

  function automatic update_t make_update(logic [GROUP_BITS-1:0] group, group_state_t state, logic [1:0] kind);
    update_t update;
    update.group = group;
    update.rate = state.a.rate;
    update.queue = state.a.queue;
    update.kind = kind;
    update.stage = 5'((state.a.stage > UPDATE_STAGE_MAX) ? UPDATE_STAGE_MAX : state.a.stage);
    return update;
  endfunction

  // Mark; returns 1 when a fast decrease update is sent
  function automatic bit apply_mark(inout group_state_t state, input logic [GROUP_BITS-1:0] group,
                                    input logic [BYTES_BITS-1:0] bytes, input logic [QUEUE_BITS-1:0] queue,
                                    input cfg_t cfg, output update_t update);
    state.b.cong_sum = add_saturated(state.b.cong_sum, bytes);
    state.b.byte_count = add_saturated(state.b.byte_count, bytes);
    update = '0;
    if (state.b.quiet) begin
      state.a.target = state.a.rate;
      state.a.rate = decreased_rate(state.a.rate, state.a.alpha, cfg.rate_min);
      state.a.stage = '0;
      state.a.queue = queue;
      state.b.byte_count = bytes;
      state.b.quiet = 1'b0;
      update = make_update(group, state, KIND_FAST_DECREASE);
      return 1'b1;
    end
    state.b.marked = 1'b1;
    return 1'b0;
  endfunction

  // Scan visit; returns 1 when an update is sent
  function automatic bit apply_visit(inout group_state_t state, input logic [GROUP_BITS-1:0] group,
                                     input logic [PRBS_BITS-1:0] prbs, input cfg_t cfg, output update_t update);
    int congestion;
    int difference;
    int stage;
    longint target;
    longint rate;

    // Alpha timer
    update = '0;
    if (state.b.alpha_timer == '0) begin
      congestion = int'(state.b.cong_sum) >> cfg.cong_shift;
      if (congestion > 1023)
        congestion = 1023;
      difference = congestion - int'(state.a.alpha);
      state.a.alpha = 10'(int'(state.a.alpha) + (difference >>> cfg.alpha_shift));
      state.b.cong_sum = '0;
      state.b.alpha_timer = 15'(cfg.alpha_period + (prbs & cfg.dither));
    end else begin
      state.b.alpha_timer = state.b.alpha_timer - 1'b1;
    end

    // Rate timer
    if (state.b.rate_timer != '0) begin
      state.b.rate_timer = state.b.rate_timer - 1'b1;
      return 1'b0;
    end
    state.b.rate_timer = 15'(cfg.rate_period + (prbs & cfg.dither));

    // Timer decrease
    if (state.b.marked) begin
      state.a.target = state.a.rate;
      state.a.rate = decreased_rate(state.a.rate, state.a.alpha, cfg.rate_min);
      state.a.stage = '0;
      state.b.byte_count = '0;
      state.b.marked = 1'b0;
      update = make_update(group, state, KIND_TIMER_DECREASE);
      return 1'b1;
    end

    // Increase
    stage = int'(state.a.stage);
    target = longint'(state.a.target);
    if (stage >= int'(cfg.fr_stages) + int'(cfg.ai_stages))
      target = target + longint'(cfg.rate_hai);
    else if (stage >= int'(cfg.fr_stages))
      target = target + longint'(cfg.rate_ai);
    if (target > longint'(cfg.rate_max))
      target = longint'(cfg.rate_max);
    state.a.target = 20'(target);
    rate = (longint'(state.a.rate) + target + 1) >> 1;
    if (rate < longint'(cfg.rate_min))
      rate = longint'(cfg.rate_min);
    if (rate > longint'(cfg.rate_max))
      rate = longint'(cfg.rate_max);
    state.a.rate = 20'(rate);
    state.a.stage = 6'((stage < 63) ? stage + 1 : 63);
    state.b.quiet = 1'b1;
    update = make_update(group, state, KIND_INCREASE);
    return 1'b1;
  endfunction

  // Text forms for reports
  function automatic string update_text(update_t update);
    return $sformatf("group %04h kind %0d rate %05h stage %0d queue %02h", update.group, update.kind,
                     update.rate, update.stage, update.queue);
  endfunction

  function automatic string state_text(group_state_t state);
    return $sformatf("rate %05h target %05h alpha %0d stage %0d queue %02h cong_sum %04h byte_count %04h quiet %0b marked %0b timers %0d/%0d",
                     state.a.rate, state.a.target, state.a.alpha, state.a.stage, state.a.queue, state.b.cong_sum,
                     state.b.byte_count, state.b.quiet, state.b.marked, state.b.alpha_timer, state.b.rate_timer);
  endfunction

endpackage
