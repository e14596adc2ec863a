// Slice group read

module cce_group_read
  import cce_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           dbg_req_valid,
  input  logic [DBG_ADDR_BITS-1:0]       dbg_req_addr,
  output logic [BANKS_PER_SLICE-1:0]     dbg_valid,
  output logic [INDEX_BITS-1:0]          dbg_index,
  input  logic [BANKS_PER_SLICE-1:0]     dbg_done,
  input  logic [BANKS_PER_SLICE*128-1:0] dbg_data,
  output logic                           dbg_rsp_valid,
  output logic [31:0]                    dbg_rsp_data
);

  logic [BANK_BITS-1:0]  request_bank;
  logic [INDEX_BITS-1:0] request_index;
  logic [1:0]            request_word;
  logic                  hit;

  logic                  busy;
  logic                  latch_valid;
  logic [BANK_BITS-1:0]  latch_bank;
  logic [INDEX_BITS-1:0] latch_index;
  logic [1:0]            latch_word;
  logic [127:0]          latch_data;
  logic [127:0]          bank_data;

  assign request_bank = dbg_req_addr[DBG_ADDR_BITS-1 -: BANK_BITS];
  assign request_index = dbg_req_addr[2 +: INDEX_BITS];
  assign request_word = dbg_req_addr[1:0];

  // Answer words 1 to 3 of the latched group from the latch
  assign hit = latch_valid && (request_word != 2'd0)
            && (request_bank == latch_bank) && (request_index == latch_index);

  assign bank_data = dbg_data[latch_bank*128 +: 128];

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      latch_valid <= 1'b0;
      dbg_valid <= '0;
      dbg_rsp_valid <= 1'b0;
    end else begin
      dbg_valid <= '0;
      dbg_rsp_valid <= 1'b0;
      if (dbg_req_valid && !busy) begin
        if (hit) begin
          dbg_rsp_valid <= 1'b1;
        end else begin
          busy <= 1'b1;
          latch_valid <= 1'b0;
          dbg_valid[request_bank] <= 1'b1;
        end
      end
      if (busy && dbg_done[latch_bank]) begin
        busy <= 1'b0;
        latch_valid <= 1'b1;
        dbg_rsp_valid <= 1'b1;
      end
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (dbg_req_valid && !busy) begin
      if (hit) begin
        dbg_rsp_data <= latch_data[request_word*32 +: 32];
      end else begin
        latch_bank <= request_bank;
        latch_index <= request_index;
        latch_word <= request_word;
        dbg_index <= request_index;
      end
    end
    if (busy && dbg_done[latch_bank]) begin
      latch_data <= bank_data;
      dbg_rsp_data <= bank_data[latch_word*32 +: 32];
    end
  end

endmodule
