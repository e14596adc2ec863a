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
  input  logic [16:0]                         apb_paddr,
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
    .scan_in       (scan_in[9:0]),
    .scan_out      (scan_out[9:0]),
    .slice_id      (3'd0),
    .mark_valid    (lane_valid[7:0]),
    .mark_data     (lane_data[247:0]),
    .mark_credit   (mark_credit[3:0]),
    .rate_valid    (slice_rate_valid[0]),
    .rate_ready    (slice_rate_ready[0]),
    .rate_data     (slice_rate_data[47:0]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[0]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[0]),
    .dbg_rsp_data  (dbg_rsp_data[31:0])
  );

  cce_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:10]),
    .scan_out      (scan_out[19:10]),
    .slice_id      (3'd1),
    .mark_valid    (lane_valid[15:8]),
    .mark_data     (lane_data[495:248]),
    .mark_credit   (mark_credit[7:4]),
    .rate_valid    (slice_rate_valid[1]),
    .rate_ready    (slice_rate_ready[1]),
    .rate_data     (slice_rate_data[95:48]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[1]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[1]),
    .dbg_rsp_data  (dbg_rsp_data[63:32])
  );

  cce_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[29:20]),
    .scan_out      (scan_out[29:20]),
    .slice_id      (3'd2),
    .mark_valid    (lane_valid[23:16]),
    .mark_data     (lane_data[743:496]),
    .mark_credit   (mark_credit[11:8]),
    .rate_valid    (slice_rate_valid[2]),
    .rate_ready    (slice_rate_ready[2]),
    .rate_data     (slice_rate_data[143:96]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[2]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[2]),
    .dbg_rsp_data  (dbg_rsp_data[95:64])
  );

  cce_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:30]),
    .scan_out      (scan_out[39:30]),
    .slice_id      (3'd3),
    .mark_valid    (lane_valid[31:24]),
    .mark_data     (lane_data[991:744]),
    .mark_credit   (mark_credit[15:12]),
    .rate_valid    (slice_rate_valid[3]),
    .rate_ready    (slice_rate_ready[3]),
    .rate_data     (slice_rate_data[191:144]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[3]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[3]),
    .dbg_rsp_data  (dbg_rsp_data[127:96])
  );

  cce_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[49:40]),
    .scan_out      (scan_out[49:40]),
    .slice_id      (3'd4),
    .mark_valid    (lane_valid[39:32]),
    .mark_data     (lane_data[1239:992]),
    .mark_credit   (mark_credit[19:16]),
    .rate_valid    (slice_rate_valid[4]),
    .rate_ready    (slice_rate_ready[4]),
    .rate_data     (slice_rate_data[239:192]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[4]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[4]),
    .dbg_rsp_data  (dbg_rsp_data[159:128])
  );

  cce_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[59:50]),
    .scan_out      (scan_out[59:50]),
    .slice_id      (3'd5),
    .mark_valid    (lane_valid[47:40]),
    .mark_data     (lane_data[1487:1240]),
    .mark_credit   (mark_credit[23:20]),
    .rate_valid    (slice_rate_valid[5]),
    .rate_ready    (slice_rate_ready[5]),
    .rate_data     (slice_rate_data[287:240]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[5]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[5]),
    .dbg_rsp_data  (dbg_rsp_data[191:160])
  );

  cce_slice u_slice_6 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[69:60]),
    .scan_out      (scan_out[69:60]),
    .slice_id      (3'd6),
    .mark_valid    (lane_valid[55:48]),
    .mark_data     (lane_data[1735:1488]),
    .mark_credit   (mark_credit[27:24]),
    .rate_valid    (slice_rate_valid[6]),
    .rate_ready    (slice_rate_ready[6]),
    .rate_data     (slice_rate_data[335:288]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[6]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[6]),
    .dbg_rsp_data  (dbg_rsp_data[223:192])
  );

  cce_slice u_slice_7 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[79:70]),
    .scan_out      (scan_out[79:70]),
    .slice_id      (3'd7),
    .mark_valid    (lane_valid[63:56]),
    .mark_data     (lane_data[1983:1736]),
    .mark_credit   (mark_credit[31:28]),
    .rate_valid    (slice_rate_valid[7]),
    .rate_ready    (slice_rate_ready[7]),
    .rate_data     (slice_rate_data[383:336]),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dbg_req_valid (dbg_req_valid[7]),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_rsp_valid (dbg_rsp_valid[7]),
    .dbg_rsp_data  (dbg_rsp_data[255:224])
  );

  // Tie off the top chains
  // The top's own chains are stitched after placement, so the RTL leaves them open.
  logic unused_top_scan;
  assign unused_top_scan = ^scan_in[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

endmodule
