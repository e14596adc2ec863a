// Slice configuration copy

module cce_slice_config
  import cce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]              cfg_data,
  output logic                     cfg_ready,
  output logic [7:0]               scan_interval,
  output logic [TIMER_BITS-1:0]    alpha_period,
  output logic [TIMER_BITS-1:0]    rate_period,
  output logic [3:0]               alpha_shift,
  output logic [3:0]               cong_shift,
  output logic [RATE_BITS-1:0]     rate_ai,
  output logic [RATE_BITS-1:0]     rate_hai,
  output logic [RATE_BITS-1:0]     rate_min,
  output logic [RATE_BITS-1:0]     rate_max,
  output logic [STAGE_BITS-1:0]    fr_stages,
  output logic [STAGE_BITS-1:0]    ai_stages,
  output logic [PRBS_BITS-1:0]     dither_mask
);

  logic [CFG_REGS-1:0]      written;
  logic [CFG_REGS-1:0]      select;
  logic                     write_valid;
  logic [CFG_ADDR_BITS-1:0] write_addr;
  logic [RATE_BITS-1:0]     write_data;

  // No field lies above bit 19
  logic [31:RATE_BITS] unused_cfg_data;
  assign unused_cfg_data = cfg_data[31:RATE_BITS];

  // Register the write at the partition edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data[RATE_BITS-1:0];
  end

  // Decode the register number
  always_comb begin
    select = '0;
    for (int i = 0; i < CFG_REGS; i++) begin
      select[i] = write_valid && (int'(write_addr) == i);
    end
  end

  // Fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_interval <= CFG_RESET[CFG_SCAN][7:0];
      alpha_period <= CFG_RESET[CFG_ALPHA_PERIOD][14:0];
      rate_period <= CFG_RESET[CFG_RATE_PERIOD][14:0];
      alpha_shift <= CFG_RESET[CFG_GAIN][3:0];
      cong_shift <= CFG_RESET[CFG_GAIN][11:8];
      rate_ai <= CFG_RESET[CFG_RATE_AI][19:0];
      rate_hai <= CFG_RESET[CFG_RATE_HAI][19:0];
      rate_min <= CFG_RESET[CFG_RATE_MIN][19:0];
      rate_max <= CFG_RESET[CFG_RATE_MAX][19:0];
      fr_stages <= CFG_RESET[CFG_STAGES][5:0];
      ai_stages <= CFG_RESET[CFG_STAGES][13:8];
      dither_mask <= CFG_RESET[CFG_DITHER][14:0];
    end else begin
      if (select[CFG_SCAN]) begin
        scan_interval <= write_data[7:0];
      end
      if (select[CFG_ALPHA_PERIOD]) begin
        alpha_period <= write_data[14:0];
      end
      if (select[CFG_RATE_PERIOD]) begin
        rate_period <= write_data[14:0];
      end
      if (select[CFG_GAIN]) begin
        alpha_shift <= write_data[3:0];
        cong_shift <= write_data[11:8];
      end
      if (select[CFG_RATE_AI]) begin
        rate_ai <= write_data[19:0];
      end
      if (select[CFG_RATE_HAI]) begin
        rate_hai <= write_data[19:0];
      end
      if (select[CFG_RATE_MIN]) begin
        rate_min <= write_data[19:0];
      end
      if (select[CFG_RATE_MAX]) begin
        rate_max <= write_data[19:0];
      end
      if (select[CFG_STAGES]) begin
        fr_stages <= write_data[5:0];
        ai_stages <= write_data[13:8];
      end
      if (select[CFG_DITHER]) begin
        dither_mask <= write_data[14:0];
      end
    end
  end

  // Track written registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      cfg_ready <= 1'b0;
    end else begin
      written <= written | select;
      cfg_ready <= &written;
    end
  end

endmodule
