// APB completer

module cce_apb_port
  import cce_pkg::*;
(
  input  logic                                pclk,
  input  logic                                presetn_sync,
  input  logic                                psel,
  input  logic                                penable,
  input  logic                                pwrite,
  input  logic [APB_ADDR_BITS-1:2]            paddr,
  input  logic [RATE_BITS-1:0]                pwdata,
  output logic [31:0]                         prdata,
  output logic                                pready,
  output logic                                pslverr,
  output logic                                write_valid,
  output logic [CFG_ADDR_BITS-1:0]            write_index,
  output logic [RATE_BITS-1:0]                write_data,
  input  logic [CFG_REGS*32-1:0]              values,
  input  logic                                cfg_lost,
  input  logic                                core_reset,
  input  logic                                cfg_busy,
  output logic                                group_start,
  output logic [SLICE_BITS+DBG_ADDR_BITS-1:0] group_addr,
  input  logic                                group_done,
  input  logic                                group_error,
  input  logic [31:0]                         group_data
);

  localparam int GROUP_ADDR_BITS = SLICE_BITS + DBG_ADDR_BITS;
  localparam int REGISTER_LSB = 2;
  localparam int BLOCK_LSB = REGISTER_LSB + CFG_ADDR_BITS;
  localparam int BANK_LSB = REGISTER_LSB + 2 + INDEX_BITS;

  logic        access;
  logic        waiting;
  logic [1:0]  awake;
  logic        is_config;
  logic        is_status;
  logic        is_group;
  logic [31:0] status;
  logic [31:0] config_value;

  // Decode
  // The configuration block starts on a 16-word boundary, so the low word bits give the register number.
  // The block and STATUS lie where bank 7 of slice 7 would be, so they never decode as group state.
  assign is_config = (paddr[APB_ADDR_BITS-1:BLOCK_LSB] == APB_CFG_BASE[APB_ADDR_BITS-1:BLOCK_LSB])
                  && (int'(paddr[BLOCK_LSB-1:REGISTER_LSB]) < CFG_REGS);
  assign is_status = (paddr == APB_STATUS[APB_ADDR_BITS-1:REGISTER_LSB]);
  assign is_group = (int'(paddr[BANK_LSB +: BANK_BITS]) < BANKS_PER_SLICE);

  assign status = {29'd0, cfg_busy, core_reset, cfg_lost};

  // Select the register to read
  always_comb begin
    config_value = '0;
    for (int i = 0; i < CFG_REGS; i++) begin
      if (int'(paddr[BLOCK_LSB-1:REGISTER_LSB]) == i) begin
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
  assign write_index = paddr[BLOCK_LSB-1:REGISTER_LSB];
  assign write_data = pwdata;

  assign group_start = access && is_group && !pwrite;
  assign group_addr = paddr[REGISTER_LSB +: GROUP_ADDR_BITS];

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
