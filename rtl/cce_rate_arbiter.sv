// Slice rate update arbiter

module cce_rate_arbiter
  import cce_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [BANKS_PER_SLICE-1:0]             upd_valid,
  input  logic [BANKS_PER_SLICE*UPDATE_BITS-1:0] upd_data,
  input  logic [BANKS_PER_SLICE-1:0]             upd_fast,
  output logic [BANKS_PER_SLICE-1:0]             upd_pop,
  output logic                                   rate_valid,
  input  logic                                   rate_ready,
  output logic [UPDATE_BITS-1:0]                 rate_data
);

  // Entry 0 is the output register and entries 1 and 2 are the skid
  localparam int ENTRIES = 3;

  logic [ENTRIES-1:0]         entry_valid;
  logic [UPDATE_BITS-1:0]     entry_data [ENTRIES];
  logic [BANKS_PER_SLICE-1:0] after_grant;

  logic                       space;
  logic [BANKS_PER_SLICE-1:0] fast_heads;
  logic [BANKS_PER_SLICE-1:0] fast_grant;
  logic [BANKS_PER_SLICE-1:0] any_grant;
  logic [BANKS_PER_SLICE-1:0] grant;
  logic                       push;
  logic [UPDATE_BITS-1:0]     push_data;
  logic                       taken;
  logic [ENTRIES-1:0]         valid_above;
  logic [ENTRIES-1:0]         valid_below;
  logic [UPDATE_BITS-1:0]     data_above [ENTRIES];

  // Pick the lowest request
  function automatic logic [BANKS_PER_SLICE-1:0] lowest(logic [BANKS_PER_SLICE-1:0] request);
    lowest = '0;
    for (int b = BANKS_PER_SLICE - 1; b >= 0; b--) begin
      if (request[b]) begin
        lowest = '0;
        lowest[b] = 1'b1;
      end
    end
  endfunction

  // Pick the first request after the last grant, else the lowest
  function automatic logic [BANKS_PER_SLICE-1:0] pick(logic [BANKS_PER_SLICE-1:0] request,
                                                      logic [BANKS_PER_SLICE-1:0] after);
    if (|(request & after)) begin
      pick = lowest(request & after);
    end else begin
      pick = lowest(request);
    end
  endfunction

  // Pop a bank only when the skid has room, so that the pop never waits on rate_ready
  assign space = !entry_valid[ENTRIES-1];

  // Prefer fast decreases
  assign fast_heads = upd_valid & upd_fast;
  assign fast_grant = pick(fast_heads, after_grant);
  assign any_grant = pick(upd_valid, after_grant);
  assign grant = !space ? '0 : (|fast_heads) ? fast_grant : any_grant;

  always_comb begin
    push_data = '0;
    for (int b = 0; b < BANKS_PER_SLICE; b++) begin
      push_data = push_data | ({UPDATE_BITS{grant[b]}} & upd_data[b*UPDATE_BITS +: UPDATE_BITS]);
    end
  end

  assign upd_pop = grant;
  assign push = |grant;

  // Mark the banks above the one granted, which start the next turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_grant <= '0;
    end else if (push) begin
      for (int b = 0; b < BANKS_PER_SLICE; b++) begin
        after_grant[b] <= 1'b0;
        for (int j = 0; j < b; j++) begin
          if (grant[j]) begin
            after_grant[b] <= 1'b1;
          end
        end
      end
    end
  end

  // Shift by one when the output register is taken, and append the popped update
  assign taken = entry_valid[0] && rate_ready;
  assign valid_above = {1'b0, entry_valid[ENTRIES-1:1]};
  assign valid_below = {entry_valid[ENTRIES-2:0], 1'b1};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_above
    if (i < ENTRIES - 1) begin : g_entry
      assign data_above[i] = entry_data[i+1];
    end else begin : g_push
      assign data_above[i] = push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (taken) begin
      entry_valid <= valid_above | ({ENTRIES{push}} & entry_valid);
    end else begin
      entry_valid <= entry_valid | ({ENTRIES{push}} & valid_below);
    end
  end

  // Load the popped update into every free entry, so that it passes a single choice
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (taken && valid_above[i]) begin
        entry_data[i] <= data_above[i];
      end else if (!taken && entry_valid[i]) begin
        entry_data[i] <= entry_data[i];
      end else begin
        entry_data[i] <= push_data;
      end
    end
  end

  assign rate_valid = entry_valid[0];
  assign rate_data = entry_data[0];

endmodule
