// Slice partition

module cce_slice
  import cce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]     scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]     scan_out,
  input  logic [SLICE_BITS-1:0]            slice_id,
  input  logic [SLICE_LANES-1:0]           mark_valid,
  input  logic [SLICE_LANES*LANE_BITS-1:0] mark_data,
  output logic [BANKS_PER_SLICE-1:0]       mark_credit,
  output logic                             rate_valid,
  input  logic                             rate_ready,
  output logic [UPDATE_BITS-1:0]           rate_data,
  input  logic                             cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0]         cfg_addr,
  input  logic [31:0]                      cfg_data,
  input  logic                             dbg_req_valid,
  input  logic [DBG_ADDR_BITS-1:0]         dbg_req_addr,
  output logic                             dbg_rsp_valid,
  output logic [31:0]                      dbg_rsp_data
);

  localparam int BANK_LANE_BITS = LANES_PER_BANK * LANE_BITS;
  localparam int GROUP_STATE_BITS = 2 * WORD_BITS;

  logic                                        cfg_ready;
  logic [7:0]                                  scan_interval;
  logic [TIMER_BITS-1:0]                       alpha_period;
  logic [TIMER_BITS-1:0]                       rate_period;
  logic [3:0]                                  alpha_shift;
  logic [3:0]                                  cong_shift;
  logic [RATE_BITS-1:0]                        rate_ai;
  logic [RATE_BITS-1:0]                        rate_hai;
  logic [RATE_BITS-1:0]                        rate_min;
  logic [RATE_BITS-1:0]                        rate_max;
  logic [STAGE_BITS-1:0]                       fr_stages;
  logic [STAGE_BITS-1:0]                       ai_stages;
  logic [PRBS_BITS-1:0]                        dither_mask;

  logic [BANKS_PER_SLICE-1:0]                  dbg_valid;
  logic [INDEX_BITS-1:0]                       dbg_index;
  logic [BANKS_PER_SLICE-1:0]                  dbg_done;
  logic [BANKS_PER_SLICE*GROUP_STATE_BITS-1:0] dbg_data;

  logic [BANKS_PER_SLICE-1:0]                  upd_valid;
  logic [BANKS_PER_SLICE*UPDATE_BITS-1:0]      upd_data;
  logic [BANKS_PER_SLICE-1:0]                  upd_fast;
  logic [BANKS_PER_SLICE-1:0]                  upd_pop;

  // Scan chains are stitched after placement
  logic [SLICE_SCAN_CHAINS-1:0] unused_scan_in;
  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Configuration copy
  cce_slice_config u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_ready     (cfg_ready),
    .scan_interval (scan_interval),
    .alpha_period  (alpha_period),
    .rate_period   (rate_period),
    .alpha_shift   (alpha_shift),
    .cong_shift    (cong_shift),
    .rate_ai       (rate_ai),
    .rate_hai      (rate_hai),
    .rate_min      (rate_min),
    .rate_max      (rate_max),
    .fr_stages     (fr_stages),
    .ai_stages     (ai_stages),
    .dither_mask   (dither_mask)
  );

  // Banks
  cce_bank u_bank_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slice_id      (slice_id),
    .bank_id       (BANK_BITS'(0)),
    .lane_valid    (mark_valid[0*LANES_PER_BANK +: LANES_PER_BANK]),
    .lane_data     (mark_data[0*BANK_LANE_BITS +: BANK_LANE_BITS]),
    .credit        (mark_credit[0]),
    .cfg_ready     (cfg_ready),
    .scan_interval (scan_interval),
    .alpha_period  (alpha_period),
    .rate_period   (rate_period),
    .alpha_shift   (alpha_shift),
    .cong_shift    (cong_shift),
    .rate_ai       (rate_ai),
    .rate_hai      (rate_hai),
    .rate_min      (rate_min),
    .rate_max      (rate_max),
    .fr_stages     (fr_stages),
    .ai_stages     (ai_stages),
    .dither_mask   (dither_mask),
    .dbg_valid     (dbg_valid[0]),
    .dbg_index     (dbg_index),
    .dbg_done      (dbg_done[0]),
    .dbg_data      (dbg_data[0*GROUP_STATE_BITS +: GROUP_STATE_BITS]),
    .upd_valid     (upd_valid[0]),
    .upd_data      (upd_data[0*UPDATE_BITS +: UPDATE_BITS]),
    .upd_fast      (upd_fast[0]),
    .upd_pop       (upd_pop[0])
  );

  cce_bank u_bank_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slice_id      (slice_id),
    .bank_id       (BANK_BITS'(1)),
    .lane_valid    (mark_valid[1*LANES_PER_BANK +: LANES_PER_BANK]),
    .lane_data     (mark_data[1*BANK_LANE_BITS +: BANK_LANE_BITS]),
    .credit        (mark_credit[1]),
    .cfg_ready     (cfg_ready),
    .scan_interval (scan_interval),
    .alpha_period  (alpha_period),
    .rate_period   (rate_period),
    .alpha_shift   (alpha_shift),
    .cong_shift    (cong_shift),
    .rate_ai       (rate_ai),
    .rate_hai      (rate_hai),
    .rate_min      (rate_min),
    .rate_max      (rate_max),
    .fr_stages     (fr_stages),
    .ai_stages     (ai_stages),
    .dither_mask   (dither_mask),
    .dbg_valid     (dbg_valid[1]),
    .dbg_index     (dbg_index),
    .dbg_done      (dbg_done[1]),
    .dbg_data      (dbg_data[1*GROUP_STATE_BITS +: GROUP_STATE_BITS]),
    .upd_valid     (upd_valid[1]),
    .upd_data      (upd_data[1*UPDATE_BITS +: UPDATE_BITS]),
    .upd_fast      (upd_fast[1]),
    .upd_pop       (upd_pop[1])
  );

  cce_bank u_bank_2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slice_id      (slice_id),
    .bank_id       (BANK_BITS'(2)),
    .lane_valid    (mark_valid[2*LANES_PER_BANK +: LANES_PER_BANK]),
    .lane_data     (mark_data[2*BANK_LANE_BITS +: BANK_LANE_BITS]),
    .credit        (mark_credit[2]),
    .cfg_ready     (cfg_ready),
    .scan_interval (scan_interval),
    .alpha_period  (alpha_period),
    .rate_period   (rate_period),
    .alpha_shift   (alpha_shift),
    .cong_shift    (cong_shift),
    .rate_ai       (rate_ai),
    .rate_hai      (rate_hai),
    .rate_min      (rate_min),
    .rate_max      (rate_max),
    .fr_stages     (fr_stages),
    .ai_stages     (ai_stages),
    .dither_mask   (dither_mask),
    .dbg_valid     (dbg_valid[2]),
    .dbg_index     (dbg_index),
    .dbg_done      (dbg_done[2]),
    .dbg_data      (dbg_data[2*GROUP_STATE_BITS +: GROUP_STATE_BITS]),
    .upd_valid     (upd_valid[2]),
    .upd_data      (upd_data[2*UPDATE_BITS +: UPDATE_BITS]),
    .upd_fast      (upd_fast[2]),
    .upd_pop       (upd_pop[2])
  );

  cce_bank u_bank_3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slice_id      (slice_id),
    .bank_id       (BANK_BITS'(3)),
    .lane_valid    (mark_valid[3*LANES_PER_BANK +: LANES_PER_BANK]),
    .lane_data     (mark_data[3*BANK_LANE_BITS +: BANK_LANE_BITS]),
    .credit        (mark_credit[3]),
    .cfg_ready     (cfg_ready),
    .scan_interval (scan_interval),
    .alpha_period  (alpha_period),
    .rate_period   (rate_period),
    .alpha_shift   (alpha_shift),
    .cong_shift    (cong_shift),
    .rate_ai       (rate_ai),
    .rate_hai      (rate_hai),
    .rate_min      (rate_min),
    .rate_max      (rate_max),
    .fr_stages     (fr_stages),
    .ai_stages     (ai_stages),
    .dither_mask   (dither_mask),
    .dbg_valid     (dbg_valid[3]),
    .dbg_index     (dbg_index),
    .dbg_done      (dbg_done[3]),
    .dbg_data      (dbg_data[3*GROUP_STATE_BITS +: GROUP_STATE_BITS]),
    .upd_valid     (upd_valid[3]),
    .upd_data      (upd_data[3*UPDATE_BITS +: UPDATE_BITS]),
    .upd_fast      (upd_fast[3]),
    .upd_pop       (upd_pop[3])
  );

  cce_bank u_bank_4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slice_id      (slice_id),
    .bank_id       (BANK_BITS'(4)),
    .lane_valid    (mark_valid[4*LANES_PER_BANK +: LANES_PER_BANK]),
    .lane_data     (mark_data[4*BANK_LANE_BITS +: BANK_LANE_BITS]),
    .credit        (mark_credit[4]),
    .cfg_ready     (cfg_ready),
    .scan_interval (scan_interval),
    .alpha_period  (alpha_period),
    .rate_period   (rate_period),
    .alpha_shift   (alpha_shift),
    .cong_shift    (cong_shift),
    .rate_ai       (rate_ai),
    .rate_hai      (rate_hai),
    .rate_min      (rate_min),
    .rate_max      (rate_max),
    .fr_stages     (fr_stages),
    .ai_stages     (ai_stages),
    .dither_mask   (dither_mask),
    .dbg_valid     (dbg_valid[4]),
    .dbg_index     (dbg_index),
    .dbg_done      (dbg_done[4]),
    .dbg_data      (dbg_data[4*GROUP_STATE_BITS +: GROUP_STATE_BITS]),
    .upd_valid     (upd_valid[4]),
    .upd_data      (upd_data[4*UPDATE_BITS +: UPDATE_BITS]),
    .upd_fast      (upd_fast[4]),
    .upd_pop       (upd_pop[4])
  );

  cce_bank u_bank_5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slice_id      (slice_id),
    .bank_id       (BANK_BITS'(5)),
    .lane_valid    (mark_valid[5*LANES_PER_BANK +: LANES_PER_BANK]),
    .lane_data     (mark_data[5*BANK_LANE_BITS +: BANK_LANE_BITS]),
    .credit        (mark_credit[5]),
    .cfg_ready     (cfg_ready),
    .scan_interval (scan_interval),
    .alpha_period  (alpha_period),
    .rate_period   (rate_period),
    .alpha_shift   (alpha_shift),
    .cong_shift    (cong_shift),
    .rate_ai       (rate_ai),
    .rate_hai      (rate_hai),
    .rate_min      (rate_min),
    .rate_max      (rate_max),
    .fr_stages     (fr_stages),
    .ai_stages     (ai_stages),
    .dither_mask   (dither_mask),
    .dbg_valid     (dbg_valid[5]),
    .dbg_index     (dbg_index),
    .dbg_done      (dbg_done[5]),
    .dbg_data      (dbg_data[5*GROUP_STATE_BITS +: GROUP_STATE_BITS]),
    .upd_valid     (upd_valid[5]),
    .upd_data      (upd_data[5*UPDATE_BITS +: UPDATE_BITS]),
    .upd_fast      (upd_fast[5]),
    .upd_pop       (upd_pop[5])
  );

  // Update stream
  cce_rate_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .upd_valid  (upd_valid),
    .upd_data   (upd_data),
    .upd_fast   (upd_fast),
    .upd_pop    (upd_pop),
    .rate_valid (rate_valid),
    .rate_ready (rate_ready),
    .rate_data  (rate_data)
  );

  // Group read
  cce_group_read u_dbg (
    .clk           (clk),
    .rst_n         (rst_n),
    .dbg_req_valid (dbg_req_valid),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_valid     (dbg_valid),
    .dbg_index     (dbg_index),
    .dbg_done      (dbg_done),
    .dbg_data      (dbg_data),
    .dbg_rsp_valid (dbg_rsp_valid),
    .dbg_rsp_data  (dbg_rsp_data)
  );

endmodule
