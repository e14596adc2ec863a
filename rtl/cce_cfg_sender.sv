// Configuration sender

module cce_cfg_sender
  import cce_pkg::*;
(
  input  logic                     pclk,
  input  logic                     presetn_sync,
  input  logic [CFG_REGS-1:0]      pending,
  input  logic [CFG_REGS*32-1:0]   values,
  output logic                     take_valid,
  output logic [CFG_ADDR_BITS-1:0] take_index,
  output logic                     resend,
  output logic                     busy,
  output logic                     cfg_lost,
  output logic                     cfg_req,
  output logic [CFG_ADDR_BITS-1:0] cfg_hold_addr,
  output logic [RATE_BITS-1:0]     cfg_hold_data,
  input  logic                     cfg_ack,
  input  logic                     cfg_lost_core
);

  logic                 ack_sync;
  logic [1:0]           quiet;
  logic                 settled;
  logic [RATE_BITS-1:0] take_value;

  // Synchronize the acknowledge and the lost flag
  cce_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     ({cfg_ack, cfg_lost_core}),
    .q     ({ack_sync, cfg_lost})
  );

  // Count quiet cycles on both levels
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      quiet <= 2'd0;
    end else if (cfg_req || ack_sync) begin
      quiet <= 2'd0;
    end else if (!settled) begin
      quiet <= quiet + 2'd1;
    end
  end

  // Start only after three quiet cycles, so that an acknowledge left over from a reset on either
  // side has reached ack_sync and gone
  assign settled = (quiet == 2'd3);

  // Pick the lowest pending register
  always_comb begin
    take_index = '0;
    take_value = values[RATE_BITS-1:0];
    for (int i = CFG_REGS - 1; i >= 0; i--) begin
      if (pending[i]) begin
        take_index = i[CFG_ADDR_BITS-1:0];
        take_value = values[i*32 +: RATE_BITS];
      end
    end
  end

  assign take_valid = !busy && settled && |pending;
  assign resend = !busy && cfg_lost && !(|pending);

  // Handshake
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      cfg_req <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (take_valid) begin
        cfg_req <= 1'b1;
        busy <= 1'b1;
      end
      if (cfg_req && ack_sync) begin
        cfg_req <= 1'b0;
      end
      if (busy && !cfg_req && settled) begin
        busy <= 1'b0;
      end
    end
  end

  // Hold the transfer steady while the request is high
  always_ff @(posedge pclk) begin
    if (take_valid) begin
      cfg_hold_addr <= take_index;
      cfg_hold_data <= take_value;
    end
  end

endmodule
