// Unrolled parallel LFSR

module cce_lfsr #(
  parameter int WIDTH = 12,
  parameter logic [WIDTH-1:0] POLY = '0,
  parameter int DATA_WIDTH = 72,
  parameter bit GALOIS = 1
) (
  input  logic [DATA_WIDTH-1:0] data_in,
  input  logic [WIDTH-1:0]      state_in,
  output logic [WIDTH-1:0]      state_out
);

  // Terms are ordered {data_in, state_in}, so data bit k is term WIDTH + k.
  localparam int TERMS = WIDTH + DATA_WIDTH;

  typedef logic [TERMS-1:0] term_mask_t;

  // Shift every data bit through symbolic register masks and return the
  // terms that the given output bit XORs after the last step.
  function automatic term_mask_t output_mask(int position);
    term_mask_t [WIDTH-1:0] masks;
    term_mask_t feedback;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      masks[bit_index] = term_mask_t'(1) << bit_index;
    end
    for (int step = DATA_WIDTH - 1; step >= 0; step--) begin
      feedback = masks[WIDTH-1] ^ (term_mask_t'(1) << (WIDTH + step));
      if (GALOIS) begin
        for (int bit_index = WIDTH - 1; bit_index > 0; bit_index--) begin
          masks[bit_index] = masks[bit_index-1] ^ (POLY[bit_index] ? feedback : '0);
        end
        masks[0] = POLY[0] ? feedback : '0;
      end else begin
        for (int bit_index = 1; bit_index < WIDTH; bit_index++) begin
          if (POLY[bit_index]) begin
            feedback = feedback ^ masks[bit_index-1];
          end
        end
        for (int bit_index = WIDTH - 1; bit_index > 0; bit_index--) begin
          masks[bit_index] = masks[bit_index-1];
        end
        masks[0] = feedback;
      end
    end
    return masks[position];
  endfunction

  logic [TERMS-1:0] terms;

  assign terms = {data_in, state_in};

  // Reduce each output bit over its fixed mask
  for (genvar out_index = 0; out_index < WIDTH; out_index++) begin : g_output
    localparam term_mask_t MASK = output_mask(out_index);
    assign state_out[out_index] = ^(terms & MASK);
  end

endmodule
