// Provins-CCE package

package cce_pkg;

  // Sizing
  localparam int BANKS_PER_SLICE = 6;
  localparam int SLICES = 8;
  localparam int BANKS = SLICES * BANKS_PER_SLICE;
  localparam int GROUPS_PER_BANK = 128;
  localparam int BANK_BITS = $clog2(BANKS_PER_SLICE);
  localparam int INDEX_BITS = 7;
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int GROUP_BITS = SLICE_BITS + BANK_BITS + INDEX_BITS;
  localparam int SLICE_GROUP_BITS = BANK_BITS + INDEX_BITS;

  // Ports and lanes
  localparam int MARK_PORTS = 16;
  localparam int MARK_BITS = 96;
  localparam int KEY_BITS = 72;
  localparam int BYTES_BITS = 16;
  localparam int QUEUE_BITS = 8;
  localparam int WINDOW_DEPTH = 4;
  localparam int ENTRY_BITS = GROUP_BITS + BYTES_BITS + QUEUE_BITS;
  localparam int LANES_PER_BANK = 2;
  localparam int SLICE_LANES = BANKS_PER_SLICE * LANES_PER_BANK;
  localparam int LANE_BITS = INDEX_BITS + BYTES_BITS + QUEUE_BITS;
  localparam int FIFO_DEPTH = 16;
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);

  // Rate updates
  localparam int RATE_STREAMS = SLICES;
  localparam int UPDATE_BITS = 48;
  localparam int UPDATE_QUEUE_DEPTH = 8;
  localparam int UPDATE_STAGE_BITS = UPDATE_BITS - GROUP_BITS - 20 - QUEUE_BITS - 2;
  localparam logic [1:0] KIND_INCREASE = 2'd0;
  localparam logic [1:0] KIND_TIMER_DECREASE = 2'd1;
  localparam logic [1:0] KIND_FAST_DECREASE = 2'd2;

  // Group state
  localparam int WORD_BITS = 64;
  localparam int RATE_BITS = 20;
  localparam int ALPHA_BITS = 10;
  localparam int STAGE_BITS = 6;
  localparam int SUM_BITS = 16;
  localparam int TIMER_BITS = 15;
  localparam logic [RATE_BITS-1:0] RATE_INIT = 20'hFFFFF;
  localparam logic [ALPHA_BITS-1:0] ALPHA_INIT = 10'd1023;

  // Configuration registers
  localparam int CFG_REGS = 10;
  localparam int CFG_ADDR_BITS = 4;
  localparam int CFG_SCAN = 0;
  localparam int CFG_ALPHA_PERIOD = 1;
  localparam int CFG_RATE_PERIOD = 2;
  localparam int CFG_GAIN = 3;
  localparam int CFG_RATE_AI = 4;
  localparam int CFG_RATE_HAI = 5;
  localparam int CFG_RATE_MIN = 6;
  localparam int CFG_RATE_MAX = 7;
  localparam int CFG_STAGES = 8;
  localparam int CFG_DITHER = 9;
  localparam logic [31:0] CFG_RESET [CFG_REGS] = '{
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

  // PRBS
  localparam int PRBS_BITS = 15;
  localparam logic [PRBS_BITS-1:0] PRBS_SEED = 15'h4D2B;
  localparam int PRBS_STEPS = 8;

  // Hash
  localparam int HASH_BITS = 24;
  localparam logic [HASH_BITS-1:0] HASH_POLY = 24'h864CFB;
  localparam logic [HASH_BITS-1:0] HASH_INIT = 24'hFFFFFF;
  localparam int HASH_SELECT_BITS = 8;

  // APB map
  localparam int APB_ADDR_BITS = 17;
  localparam logic [APB_ADDR_BITS-1:0] APB_CFG_BASE = 17'h1F800;
  localparam logic [APB_ADDR_BITS-1:0] APB_STATUS = 17'h1F840;

  // Group read
  localparam int DBG_ADDR_BITS = SLICE_GROUP_BITS + 2;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int TOP_CORE_SCAN_CHAINS = 18;
  localparam int TOP_APB_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_APB_SCAN_CHAINS;

endpackage
