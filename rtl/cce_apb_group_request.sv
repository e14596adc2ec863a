// APB side of the group read

module cce_apb_group_request
  import cce_pkg::*;
(
  input  logic                                pclk,
  input  logic                                presetn_sync,
  input  logic                                abort,
  input  logic                                start,
  input  logic [SLICE_BITS+DBG_ADDR_BITS-1:0] start_addr,
  output logic                                done,
  output logic                                error,
  output logic [31:0]                         data,
  output logic                                group_req,
  output logic [SLICE_BITS+DBG_ADDR_BITS-1:0] group_hold_addr,
  input  logic                                group_ack,
  input  logic [31:0]                         group_hold_data
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    REQUEST,
    FINISH
  } state_t;

  state_t     state;
  logic       ack_sync;
  logic [1:0] quiet;
  logic       settled;

  cce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (group_ack),
    .q     (ack_sync)
  );

  // Count quiet cycles on both levels
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      quiet <= 2'd0;
    end else if (group_req || ack_sync) begin
      quiet <= 2'd0;
    end else if (!settled) begin
      quiet <= quiet + 2'd1;
    end
  end

  assign settled = (quiet == 2'd3);
  assign done = (state == FINISH);

  // Sequence
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      state <= IDLE;
      group_req <= 1'b0;
      error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (settled) begin
            if (abort) begin
              error <= 1'b1;
              state <= FINISH;
            end else begin
              group_req <= 1'b1;
              state <= REQUEST;
            end
          end
        end
        REQUEST: begin
          if (abort) begin
            group_req <= 1'b0;
            error <= 1'b1;
            state <= FINISH;
          end else if (ack_sync) begin
            group_req <= 1'b0;
            error <= 1'b0;
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the address while the request is high
  always_ff @(posedge pclk) begin
    if (state == SETTLE && settled) begin
      group_hold_addr <= start_addr;
    end
  end

  // Capture the word once the acknowledge is seen
  always_ff @(posedge pclk) begin
    if (state == REQUEST && ack_sync) begin
      data <= group_hold_data;
    end
  end

endmodule
