// Rate update register stage

module cce_rate_stage
  import cce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [UPDATE_BITS-1:0] in_data,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [UPDATE_BITS-1:0] out_data
);

  logic                   skid_valid;
  logic [UPDATE_BITS-1:0] skid_data;
  logic                   take;
  logic                   advance;
  logic                   skid_valid_next;

  // Track the skid entry
  assign take = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;
  assign skid_valid_next = ~advance & (skid_valid | take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      if (advance) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // Load the output register
  // The skid entry always goes out before a new update, to keep the order.
  always_ff @(posedge clk) begin
    if (advance && (skid_valid || take)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && take) begin
      skid_data <= in_data;
    end
  end

endmodule
