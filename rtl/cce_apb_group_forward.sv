// Core side of the group read

module cce_apb_group_forward
  import cce_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                group_req,
  input  logic [SLICE_BITS+DBG_ADDR_BITS-1:0] group_hold_addr,
  output logic                                group_ack,
  output logic [31:0]                         group_hold_data,
  output logic [SLICES-1:0]                   dbg_req_valid,
  output logic [DBG_ADDR_BITS-1:0]            dbg_req_addr,
  input  logic [SLICES-1:0]                   dbg_rsp_valid,
  input  logic [SLICES*32-1:0]                dbg_rsp_data
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t                      state;
  logic [5:0]                  wake_count;
  logic                        awake;
  logic                        req_sync;
  logic                        aborted;
  logic [SLICE_BITS-1:0]       slice;

  cce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (group_req),
    .q     (req_sync)
  );

  // Wait 63 cycles after reset before serving a request. The APB side can still take the word of an
  // acknowledge that the reset cut short, and the wait keeps the held word steady until it has.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= '0;
    end else if (!awake) begin
      wake_count <= wake_count + 6'd1;
    end
  end

  assign awake = &wake_count;

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      group_ack <= 1'b0;
      aborted <= 1'b0;
      dbg_req_valid <= '0;
    end else begin
      dbg_req_valid <= '0;
      case (state)
        IDLE: begin
          if (req_sync && awake) begin
            aborted <= 1'b0;
            state <= ISSUE;
          end
        end
        ISSUE: begin
          dbg_req_valid[slice] <= 1'b1;
          if (!req_sync) begin
            aborted <= 1'b1;
          end
          state <= WAIT;
        end
        WAIT: begin
          if (!req_sync) begin
            aborted <= 1'b1;
          end
          // Drop a response whose request was withdrawn, so that it never answers a later read
          if (dbg_rsp_valid[slice]) begin
            if (req_sync && !aborted) begin
              group_ack <= 1'b1;
              state <= ACKNOWLEDGE;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (!req_sync) begin
            group_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held address
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync && awake) begin
      slice <= group_hold_addr[DBG_ADDR_BITS +: SLICE_BITS];
      dbg_req_addr <= group_hold_addr[DBG_ADDR_BITS-1:0];
    end
  end

  // Hold the word while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == WAIT && dbg_rsp_valid[slice] && req_sync && !aborted) begin
      group_hold_data <= dbg_rsp_data[slice*32 +: 32];
    end
  end

endmodule
