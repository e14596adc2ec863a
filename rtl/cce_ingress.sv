// Top datapath

module cce_ingress
  import cce_pkg::*;
#(
  localparam int BANK_ID_BITS = $clog2(BANKS),
  localparam int LANE_ID_BITS = BANK_ID_BITS + 1
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [MARK_PORTS-1:0]               mark_valid,
  output logic [MARK_PORTS-1:0]               mark_ready,
  input  logic [MARK_PORTS*MARK_BITS-1:0]     mark_data,

  output logic [2*BANKS-1:0]                  lane_valid,
  output logic [2*BANKS*LANE_BITS-1:0]        lane_data,
  input  logic [BANKS-1:0]                    mark_credit,

  input  logic [SLICES-1:0]                   slice_rate_valid,
  output logic [SLICES-1:0]                   slice_rate_ready,
  input  logic [SLICES*UPDATE_BITS-1:0]       slice_rate_data,

  output logic [RATE_STREAMS-1:0]             rate_valid,
  input  logic [RATE_STREAMS-1:0]             rate_ready,
  output logic [RATE_STREAMS*UPDATE_BITS-1:0] rate_data
);

  localparam int LANES = 2 * BANKS;

  logic  engine_ready;

  logic [MARK_PORTS-1:0] entry_valid;
  logic [ENTRY_BITS-1:0] entry [MARK_PORTS];
  logic [MARK_PORTS-1:0] entry_take;
  logic [MARK_PORTS-1:0] window_room_next;

  logic [MARK_PORTS-1:0]              head_valid;
  logic [MARK_PORTS*BANK_ID_BITS-1:0] head_bank;
  logic [MARK_PORTS-1:0]              fallback_valid;
  logic [MARK_PORTS*BANK_ID_BITS-1:0] fallback_bank;
  logic [MARK_PORTS-1:0]              head_grant;
  logic [MARK_PORTS-1:0]              head_slot;
  logic [MARK_PORTS-1:0]              fallback_grant;
  logic [MARK_PORTS-1:0]              fallback_slot;

  logic [MARK_PORTS-1:0]              grant_valid;
  logic [MARK_PORTS*LANE_ID_BITS-1:0] grant_lane;
  logic [MARK_PORTS*LANE_BITS-1:0]    grant_data;

  logic [LANES-1:0]           lane_sent;
  logic [LANES-1:0]           crossbar_valid;
  logic [LANES*LANE_BITS-1:0] crossbar_data;

  logic [BANKS-1:0] credit_return;

  logic [SLICES-1:0]      strip_valid;
  logic [SLICES-1:0]      strip_ready;
  logic [UPDATE_BITS-1:0] strip_data [SLICES];

  // Queue the marks of each port
  for (genvar p = 0; p < MARK_PORTS; p++) begin : g_port
    cce_mark_port u_port (
      .clk              (clk),
      .rst_n            (rst_n),
      .engine_ready     (engine_ready),
      .mark_valid       (mark_valid[p]),
      .mark_ready       (mark_ready[p]),
      .mark_data        (mark_data[MARK_BITS*p +: MARK_BITS]),
      .entry_valid      (entry_valid[p]),
      .entry            (entry[p]),
      .entry_take       (entry_take[p]),
      .window_room_next (window_room_next[p])
    );

    cce_window u_window (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_valid       (entry_valid[p]),
      .in_entry       (entry[p]),
      .in_take        (entry_take[p]),
      .room_next      (window_room_next[p]),
      .head_valid     (head_valid[p]),
      .head_bank      (head_bank[BANK_ID_BITS*p +: BANK_ID_BITS]),
      .fallback_valid (fallback_valid[p]),
      .fallback_bank  (fallback_bank[BANK_ID_BITS*p +: BANK_ID_BITS]),
      .head_grant     (head_grant[p]),
      .head_slot      (head_slot[p]),
      .fallback_grant (fallback_grant[p]),
      .fallback_slot  (fallback_slot[p]),
      .grant_valid    (grant_valid[p]),
      .grant_lane     (grant_lane[LANE_ID_BITS*p +: LANE_ID_BITS]),
      .grant_data     (grant_data[LANE_BITS*p +: LANE_BITS])
    );
  end

  // Allocate the lanes
  cce_allocator u_allocator (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_bank      (head_bank),
    .fallback_valid (fallback_valid),
    .fallback_bank  (fallback_bank),
    .head_grant     (head_grant),
    .head_slot      (head_slot),
    .fallback_grant (fallback_grant),
    .fallback_slot  (fallback_slot),
    .lane_sent      (lane_sent),
    .credit_return  (credit_return),
    .engine_ready   (engine_ready)
  );

  // Move the records to the lanes
  cce_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .grant_valid (grant_valid),
    .grant_lane  (grant_lane),
    .grant_data  (grant_data),
    .lane_sent   (lane_sent),
    .lane_valid  (crossbar_valid),
    .lane_data   (crossbar_data)
  );

  // Register the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= crossbar_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= crossbar_data;
  end

  // Register the returned credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= mark_credit;
    end
  end

  // Pass the rate updates
  for (genvar s = 0; s < SLICES; s++) begin : g_rate
    cce_rate_stage u_strip (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (slice_rate_valid[s]),
      .in_ready  (slice_rate_ready[s]),
      .in_data   (slice_rate_data[UPDATE_BITS*s +: UPDATE_BITS]),
      .out_valid (strip_valid[s]),
      .out_ready (strip_ready[s]),
      .out_data  (strip_data[s])
    );

    cce_rate_stage u_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (strip_valid[s]),
      .in_ready  (strip_ready[s]),
      .in_data   (strip_data[s]),
      .out_valid (rate_valid[s]),
      .out_ready (rate_ready[s]),
      .out_data  (rate_data[UPDATE_BITS*s +: UPDATE_BITS])
    );
  end

endmodule
