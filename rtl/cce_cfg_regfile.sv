// APB configuration register file

module cce_cfg_regfile
  import cce_pkg::*;
(
  input  logic                     pclk,
  input  logic                     presetn_sync,
  input  logic                     write_valid,
  input  logic [CFG_ADDR_BITS-1:0] write_index,
  input  logic [RATE_BITS-1:0]     write_data,
  input  logic                     take_valid,
  input  logic [CFG_ADDR_BITS-1:0] take_index,
  input  logic                     resend,
  output logic [CFG_REGS*32-1:0]   values,
  output logic [CFG_REGS-1:0]      pending
);

  // Bits that each register implements, none above RATE_BITS
  localparam logic [31:0] CFG_MASK [CFG_REGS] = '{
    32'h0000_00FF,
    32'h0000_7FFF,
    32'h0000_7FFF,
    32'h0000_0F0F,
    32'h000F_FFFF,
    32'h000F_FFFF,
    32'h000F_FFFF,
    32'h000F_FFFF,
    32'h0000_3F3F,
    32'h0000_7FFF
  };

  logic [CFG_REGS-1:0] write_select;
  logic [CFG_REGS-1:0] take_select;

  // Decode the register numbers
  always_comb begin
    for (int i = 0; i < CFG_REGS; i++) begin
      write_select[i] = write_valid && (int'(write_index) == i);
      take_select[i] = take_valid && (int'(take_index) == i);
    end
  end

  // Store only the implemented bits
  for (genvar i = 0; i < CFG_REGS; i++) begin : g_reg
    for (genvar j = 0; j < 32; j++) begin : g_bit
      if (CFG_MASK[i][j]) begin : g_flop
        always_ff @(posedge pclk) begin
          if (!presetn_sync) begin
            values[i*32+j] <= CFG_RESET[i][j];
          end else if (write_select[i]) begin
            values[i*32+j] <= write_data[j];
          end
        end
      end else begin : g_zero
        assign values[i*32+j] = 1'b0;
      end
    end
  end

  // Mark written registers pending until the sender takes them
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      pending <= '0;
    end else if (resend) begin
      pending <= '1;
    end else begin
      pending <= (pending & ~take_select) | write_select;
    end
  end

endmodule
