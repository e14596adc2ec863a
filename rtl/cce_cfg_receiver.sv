// Core configuration receiver

module cce_cfg_receiver
  import cce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cfg_req,
  input  logic [CFG_ADDR_BITS-1:0] cfg_hold_addr,
  input  logic [RATE_BITS-1:0]     cfg_hold_data,
  output logic                     cfg_ack,
  output logic                     cfg_lost,
  output logic                     cfg_valid,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [31:0]              cfg_data
);

  logic                 req_sync;
  logic                 capture;
  logic [CFG_REGS-1:0]  written;
  logic [RATE_BITS-1:0] data;

  // No field lies above bit 19
  assign cfg_data = {{(32 - RATE_BITS){1'b0}}, data};

  cce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_sync)
  );

  assign capture = req_sync && !cfg_ack;

  // Acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= capture;
      if (capture) begin
        cfg_ack <= 1'b1;
      end else if (!req_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Capture the held register
  always_ff @(posedge clk) begin
    if (capture) begin
      cfg_addr <= cfg_hold_addr;
      data <= cfg_hold_data;
    end
  end

  // Track written registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      cfg_lost <= 1'b1;
    end else begin
      for (int i = 0; i < CFG_REGS; i++) begin
        if (cfg_valid && (int'(cfg_addr) == i)) begin
          written[i] <= 1'b1;
        end
      end
      cfg_lost <= !(&written);
    end
  end

endmodule
