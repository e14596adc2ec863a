// Provins-CCE top

module cce_top
  import cce_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                pclk,
  input  logic                                presetn,

  input  logic [MARK_PORTS-1:0]               mark_valid,
  output logic [MARK_PORTS-1:0]               mark_ready,
  input  logic [MARK_PORTS*MARK_BITS-1:0]     mark_data,

  output logic [RATE_STREAMS-1:0]             rate_valid,
  input  logic [RATE_STREAMS-1:0]             rate_ready,
  output logic [RATE_STREAMS*UPDATE_BITS-1:0] rate_data,

  input  logic                                apb_psel,
  input  logic                                apb_penable,
  input  logic                                apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0]            apb_paddr,
  input  logic [31:0]                         apb_pwdata,
  output logic [31:0]                         apb_prdata,
  output logic                                apb_pready,
  output logic                                apb_pslverr,

  input  logic                                scan_en,
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  localparam int SLICE_LANE_BITS = SLICE_LANES * LANE_BITS;

  logic                                core_rst_n;
  logic                                slice_rst_n;

  logic                                cfg_valid;
  logic [CFG_ADDR_BITS-1:0]            cfg_addr;
  logic [31:0]                         cfg_data;

  logic [SLICES-1:0]                   dbg_req_valid;
  logic [DBG_ADDR_BITS-1:0]            dbg_req_addr;
  logic [SLICES-1:0]                   dbg_rsp_valid;
  logic [SLICES*32-1:0]                dbg_rsp_data;

  logic [SLICES*SLICE_LANES-1:0]       lane_valid;
  logic [SLICES*SLICE_LANE_BITS-1:0]   lane_data;
  logic [BANKS-1:0]                    mark_credit;

  logic [SLICES-1:0]                   slice_rate_valid;
  logic [SLICES-1:0]                   slice_rate_ready;
  logic [SLICES*UPDATE_BITS-1:0]       slice_rate_data;

  // Connect the control block
  cce_control u_control (
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .slice_rst_n   (slice_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid),
    .dbg_rsp_data  (dbg_rsp_data)
  );

  // Connect the datapath
  cce_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mark_valid       (mark_valid),
    .mark_ready       (mark_ready),
    .mark_data        (mark_data),
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .mark_credit      (mark_credit),
    .slice_rate_valid (slice_rate_valid),
    .slice_rate_ready (slice_rate_ready),
    .slice_rate_data  (slice_rate_data),
    .rate_valid       (rate_valid),
    .rate_ready       (rate_ready),
    .rate_data        (rate_data)
  );

  // Connect the slices
  cce_slice u_slice_0 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .slice_id      (SLICE_BITS'(0)),
    .mark_valid    (lane_valid[SLICE_LANES*0 +: SLICE_LANES]),
    .mark_data     (lane_data[SLICE_LANE_BITS*0 +: SLICE_LANE_BITS]),
    .mark_credit   (mark_credit[BANKS_PER_SLICE*0 +: BANKS_PER_SLICE]),
    .rate_valid    (slice_rate_valid[0]),
    .rate_ready    (slice_rate_ready[0]),
    .rate_data     (slice_rate_data[UPDATE_BITS*0 +: UPDATE_BITS]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[0]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[0]),
    .dbg_rsp_data  (dbg_rsp_data[32*0 +: 32])
  );

  cce_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .slice_id      (SLICE_BITS'(1)),
    .mark_valid    (lane_valid[SLICE_LANES*1 +: SLICE_LANES]),
    .mark_data     (lane_data[SLICE_LANE_BITS*1 +: SLICE_LANE_BITS]),
    .mark_credit   (mark_credit[BANKS_PER_SLICE*1 +: BANKS_PER_SLICE]),
    .rate_valid    (slice_rate_valid[1]),
    .rate_ready    (slice_rate_ready[1]),
    .rate_data     (slice_rate_data[UPDATE_BITS*1 +: UPDATE_BITS]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[1]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[1]),
    .dbg_rsp_data  (dbg_rsp_data[32*1 +: 32])
  );

  cce_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .slice_id      (SLICE_BITS'(2)),
    .mark_valid    (lane_valid[SLICE_LANES*2 +: SLICE_LANES]),
    .mark_data     (lane_data[SLICE_LANE_BITS*2 +: SLICE_LANE_BITS]),
    .mark_credit   (mark_credit[BANKS_PER_SLICE*2 +: BANKS_PER_SLICE]),
    .rate_valid    (slice_rate_valid[2]),
    .rate_ready    (slice_rate_ready[2]),
    .rate_data     (slice_rate_data[UPDATE_BITS*2 +: UPDATE_BITS]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[2]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[2]),
    .dbg_rsp_data  (dbg_rsp_data[32*2 +: 32])
  );

  cce_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .slice_id      (SLICE_BITS'(3)),
    .mark_valid    (lane_valid[SLICE_LANES*3 +: SLICE_LANES]),
    .mark_data     (lane_data[SLICE_LANE_BITS*3 +: SLICE_LANE_BITS]),
    .mark_credit   (mark_credit[BANKS_PER_SLICE*3 +: BANKS_PER_SLICE]),
    .rate_valid    (slice_rate_valid[3]),
    .rate_ready    (slice_rate_ready[3]),
    .rate_data     (slice_rate_data[UPDATE_BITS*3 +: UPDATE_BITS]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[3]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[3]),
    .dbg_rsp_data  (dbg_rsp_data[32*3 +: 32])
  );

  cce_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_CHAINS*4 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*4 +: SLICE_SCAN_CHAINS]),
    .slice_id      (SLICE_BITS'(4)),
    .mark_valid    (lane_valid[SLICE_LANES*4 +: SLICE_LANES]),
    .mark_data     (lane_data[SLICE_LANE_BITS*4 +: SLICE_LANE_BITS]),
    .mark_credit   (mark_credit[BANKS_PER_SLICE*4 +: BANKS_PER_SLICE]),
    .rate_valid    (slice_rate_valid[4]),
    .rate_ready    (slice_rate_ready[4]),
    .rate_data     (slice_rate_data[UPDATE_BITS*4 +: UPDATE_BITS]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[4]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[4]),
    .dbg_rsp_data  (dbg_rsp_data[32*4 +: 32])
  );

  cce_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_CHAINS*5 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*5 +: SLICE_SCAN_CHAINS]),
    .slice_id      (SLICE_BITS'(5)),
    .mark_valid    (lane_valid[SLICE_LANES*5 +: SLICE_LANES]),
    .mark_data     (lane_data[SLICE_LANE_BITS*5 +: SLICE_LANE_BITS]),
    .mark_credit   (mark_credit[BANKS_PER_SLICE*5 +: BANKS_PER_SLICE]),
    .rate_valid    (slice_rate_valid[5]),
    .rate_ready    (slice_rate_ready[5]),
    .rate_data     (slice_rate_data[UPDATE_BITS*5 +: UPDATE_BITS]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[5]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[5]),
    .dbg_rsp_data  (dbg_rsp_data[32*5 +: 32])
  );

  cce_slice u_slice_6 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_CHAINS*6 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*6 +: SLICE_SCAN_CHAINS]),
    .slice_id      (SLICE_BITS'(6)),
    .mark_valid    (lane_valid[SLICE_LANES*6 +: SLICE_LANES]),
    .mark_data     (lane_data[SLICE_LANE_BITS*6 +: SLICE_LANE_BITS]),
    .mark_credit   (mark_credit[BANKS_PER_SLICE*6 +: BANKS_PER_SLICE]),
    .rate_valid    (slice_rate_valid[6]),
    .rate_ready    (slice_rate_ready[6]),
    .rate_data     (slice_rate_data[UPDATE_BITS*6 +: UPDATE_BITS]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[6]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[6]),
    .dbg_rsp_data  (dbg_rsp_data[32*6 +: 32])
  );

  cce_slice u_slice_7 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_CHAINS*7 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*7 +: SLICE_SCAN_CHAINS]),
    .slice_id      (SLICE_BITS'(7)),
    .mark_valid    (lane_valid[SLICE_LANES*7 +: SLICE_LANES]),
    .mark_data     (lane_data[SLICE_LANE_BITS*7 +: SLICE_LANE_BITS]),
    .mark_credit   (mark_credit[BANKS_PER_SLICE*7 +: BANKS_PER_SLICE]),
    .rate_valid    (slice_rate_valid[7]),
    .rate_ready    (slice_rate_ready[7]),
    .rate_data     (slice_rate_data[UPDATE_BITS*7 +: UPDATE_BITS]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[7]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[7]),
    .dbg_rsp_data  (dbg_rsp_data[32*7 +: 32])
  );

  // Tie off the top chains
  // The top's own chains are stitched after placement, so the RTL leaves them open.
  logic unused_top_scan;
  assign unused_top_scan = ^scan_in[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

endmodule
