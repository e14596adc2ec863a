// APB completer

module cce_apb_port
  import cce_pkg::*;
(
  input  logic                     pclk,
  input  logic                     presetn_sync,
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [16:2]              paddr,
  input  logic [RATE_BITS-1:0]     pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,
  output logic                     write_valid,
  output logic [CFG_ADDR_BITS-1:0] write_index,
  output logic [RATE_BITS-1:0]     write_data,
  input  logic [CFG_REGS*32-1:0]   values,
  input  logic                     cfg_lost,
  input  logic                     core_reset,
  input  logic                     cfg_busy,
  output logic                     group_start,
  output logic [13:0]              group_addr,
  input  logic                     group_done,
  input  logic                     group_error,
  input  logic [31:0]              group_data
);

  localparam logic [16:0] STATUS_ADDR = 17'h0_0040;

  logic        access;
  logic        waiting;
  logic [1:0]  awake;
  logic        is_config;
  logic        is_status;
  logic        is_group;
  logic [31:0] status;
  logic [31:0] config_value;

  // Decode
  assign is_config = (paddr[16:6] == '0) && (int'(paddr[5:2]) < CFG_REGS);
  assign is_status = (paddr[16:2] == STATUS_ADDR[16:2]);
  assign is_group = paddr[16];

  assign status = {29'd0, cfg_busy, core_reset, cfg_lost};

  // Select the register to read
  always_comb begin
    config_value = '0;
    for (int i = 0; i < CFG_REGS; i++) begin
      if (int'(paddr[5:2]) == i) begin
        config_value = values[i*32 +: 32];
      end
    end
  end

  // Hold accesses for two cycles after reset, so that STATUS reads settled synchronizers
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      awake <= 2'b00;
    end else begin
      awake <= {awake[0], 1'b1};
    end
  end

  // Take an access once in its access phase, which gives one wait state
  assign access = psel && penable && !pready && !waiting && awake[1];

  assign write_valid = access && is_config && pwrite;
  assign write_index = paddr[5:2];
  assign write_data = pwdata;

  assign group_start = access && is_group && !pwrite;
  assign group_addr = paddr[15:2];

  // Response
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      waiting <= 1'b0;
    end else begin
      pready <= 1'b0;
      if (access) begin
        if (is_config) begin
          pready <= 1'b1;
          pslverr <= 1'b0;
          prdata <= pwrite ? '0 : config_value;
        end else if (is_status && !pwrite) begin
          pready <= 1'b1;
          pslverr <= 1'b0;
          prdata <= status;
        end else if (group_start) begin
          waiting <= 1'b1;
        end else begin
          pready <= 1'b1;
          pslverr <= 1'b1;
          prdata <= '0;
        end
      end
      if (waiting && group_done) begin
        waiting <= 1'b0;
        pready <= 1'b1;
        pslverr <= group_error;
        prdata <= group_error ? '0 : group_data;
      end
    end
  end

endmodule
