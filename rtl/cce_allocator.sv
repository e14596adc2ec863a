// Lane allocator

module cce_allocator
  import cce_pkg::*;
#(
  localparam int BANK_ID_BITS = $clog2(BANKS)
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [MARK_PORTS-1:0]              head_valid,
  input  logic [MARK_PORTS*BANK_ID_BITS-1:0] head_bank,
  input  logic [MARK_PORTS-1:0]              fallback_valid,
  input  logic [MARK_PORTS*BANK_ID_BITS-1:0] fallback_bank,

  output logic [MARK_PORTS-1:0]              head_grant,
  output logic [MARK_PORTS-1:0]              head_slot,
  output logic [MARK_PORTS-1:0]              fallback_grant,
  output logic [MARK_PORTS-1:0]              fallback_slot,

  input  logic [2*BANKS-1:0]                 lane_sent,
  input  logic [BANKS-1:0]                   credit_return,
  output logic                               engine_ready
);

  localparam int PORTS = MARK_PORTS;
  localparam int PORT_BITS = $clog2(PORTS);
  localparam int BANK_CODES = 2 ** BANK_ID_BITS;

  logic [PORT_BITS-1:0] start_port;
  logic [PORTS-1:0]     priority_mask;
  logic [PORTS-1:0]     ahead [PORTS];

  logic [BANK_ID_BITS-1:0] head_bank_of [PORTS];
  logic [BANK_ID_BITS-1:0] fallback_bank_of [PORTS];
  logic [PORTS-1:0]        head_rivals [PORTS];
  logic [2*PORTS-1:0]      fallback_rivals [PORTS];
  logic [1:0]              head_rank [PORTS];
  logic [1:0]              fallback_rank [PORTS];

  logic [BANKS-1:0] credit_one;
  logic [BANKS-1:0] credit_two;
  logic [BANKS-1:0] returned;

  logic [BANK_CODES-1:0] code_credit_one;
  logic [BANK_CODES-1:0] code_credit_two;

  // Find the hash's code of a bank
  function automatic int odd_part(int value);
    int result;
    result = value;
    while (result % 2 == 0) begin
      result = result / 2;
    end
    return result;
  endfunction

  localparam int BLOCK_BANKS = odd_part(BANKS_PER_SLICE);
  localparam int OFFSET_BITS = $clog2(BLOCK_BANKS);

  function automatic int bank_code(int bank);
    return (bank / BLOCK_BANKS) * 2 ** OFFSET_BITS + bank % BLOCK_BANKS;
  endfunction

  // Count bits up to two
  function automatic logic [1:0] count_to_two(input logic [2*PORTS-1:0] bits);
    logic [2*PORTS-1:0] any;
    logic [2*PORTS-1:0] two;
    any = bits;
    two = '0;
    for (int width = PORTS; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two[i] = two[2*i] | two[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return {two[0], any[0]};
  endfunction

  // Rotate the start port
  // The start port advances every cycle instead of following the grants. This
  // keeps the pointer out of the grant loop, and every port still comes first once
  // in 16 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_port <= '0;
      priority_mask <= '1;
    end else begin
      start_port <= start_port + 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        priority_mask[p] <= (PORT_BITS'(p) >= PORT_BITS'(start_port + 1'b1));
      end
    end
  end

  // Mark earlier ports
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (q < p) begin
          ahead[p][q] = priority_mask[q] | ~priority_mask[p];
        end else if (q > p) begin
          ahead[p][q] = priority_mask[q] & ~priority_mask[p];
        end else begin
          ahead[p][q] = 1'b0;
        end
      end
    end
  end

  // Rank requests per bank
  // Each bank takes its heads first and its fallbacks after them, each class in
  // rotating port order. The rank of a request is the number of rivals before it,
  // which each port works out for itself, so no per-bank request vectors are built.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_bank_of[p] = head_bank[BANK_ID_BITS*p +: BANK_ID_BITS];
      fallback_bank_of[p] = fallback_bank[BANK_ID_BITS*p +: BANK_ID_BITS];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        head_rivals[p][q] = ahead[p][q] & head_valid[q] & (head_bank_of[q] == head_bank_of[p]);
        fallback_rivals[p][q] = (q != p) & head_valid[q] & (head_bank_of[q] == fallback_bank_of[p]);
        fallback_rivals[p][PORTS+q] = ahead[p][q] & fallback_valid[q]
                                    & (fallback_bank_of[q] == fallback_bank_of[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_rank[p] = count_to_two({{PORTS{1'b0}}, head_rivals[p]});
      fallback_rank[p] = count_to_two(fallback_rivals[p]);
    end
  end

  // Spread the credit flags over the bank codes
  // Codes that name no bank read as 0. The hash never makes them.
  always_comb begin
    code_credit_one = '0;
    code_credit_two = '0;
    for (int b = 0; b < BANKS; b++) begin
      code_credit_one[bank_code(b)] = credit_one[b];
      code_credit_two[bank_code(b)] = credit_two[b];
    end
  end

  // Grant within credits
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_slot[p] = head_rank[p][0];
      fallback_slot[p] = fallback_rank[p][0];
      head_grant[p] = head_valid[p]
                    & (head_rank[p][0] ? ~head_rank[p][1] & code_credit_two[head_bank_of[p]]
                                       : code_credit_one[head_bank_of[p]]);
      fallback_grant[p] = fallback_valid[p]
                        & (fallback_rank[p][0] ? ~fallback_rank[p][1] & code_credit_two[fallback_bank_of[p]]
                                               : code_credit_one[fallback_bank_of[p]]);
    end
  end

  // Keep bank credits
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    cce_credit_counter u_credit (
      .clk           (clk),
      .rst_n         (rst_n),
      .credit_return (credit_return[b]),
      .used          (lane_sent[2*b +: 2]),
      .credit_one    (credit_one[b]),
      .credit_two    (credit_two[b]),
      .returned      (returned[b])
    );
  end

  // Open the ports
  // The ports stay closed until every bank has returned its first credit, that is
  // until every bank has initialized and the configuration is complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_ready <= 1'b0;
    end else begin
      engine_ready <= &returned;
    end
  end

endmodule
