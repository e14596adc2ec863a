// Flow group hash

module cce_hash
  import cce_pkg::*;
#(
  localparam int BANK_ID_BITS = $clog2(BANKS)
) (
  input  logic [KEY_BITS-1:0]     key,
  output logic [BANK_ID_BITS-1:0] bank,
  output logic [INDEX_BITS-1:0]   index
);

  // Split the banks of a slice into blocks of an odd count
  function automatic int odd_part(int value);
    int result;
    result = value;
    while (result % 2 == 0) begin
      result = result / 2;
    end
    return result;
  endfunction

  localparam int BLOCK_BANKS = odd_part(BANKS_PER_SLICE);
  localparam int BLOCK_SHIFT = $clog2(BANKS_PER_SLICE / BLOCK_BANKS);
  localparam int OFFSET_BITS = $clog2(BLOCK_BANKS);
  localparam int SELECT_BITS = SLICE_BITS + HASH_SELECT_BITS;
  localparam int REST_BITS = HASH_SELECT_BITS - BLOCK_SHIFT;
  localparam int BLOCK_BITS = SELECT_BITS - REST_BITS;
  localparam int SCALED_BITS = REST_BITS + OFFSET_BITS;

  logic [HASH_BITS-1:0]   crc;
  logic [SELECT_BITS-1:0] select;
  logic [BLOCK_BITS-1:0]  block;
  logic [REST_BITS-1:0]   rest;
  logic [SCALED_BITS-1:0] scaled;

  // Run the key through the CRC
  cce_lfsr #(
    .WIDTH      (HASH_BITS),
    .POLY       (HASH_POLY),
    .DATA_WIDTH (KEY_BITS),
    .GALOIS     (1'b1)
  ) u_crc (
    .data_in   (key),
    .state_in  (HASH_INIT),
    .state_out (crc)
  );

  // Code the bank without an adder
  // The engine bank is ({slice, h[20:13]} x BANKS_PER_SLICE) >> 8, which equals
  // block x BLOCK_BANKS + offset, with block the top bits of the select field and
  // offset a function of the rest. The hash sends {block, offset} instead of the
  // sum to keep a carry chain out of the window's bank compares. The allocator
  // and the crossbar map each engine bank to its code by constants.
  assign select = crc[HASH_BITS-1 -: SELECT_BITS];
  assign block = select[SELECT_BITS-1:REST_BITS];
  assign rest = select[REST_BITS-1:0];
  assign scaled = SCALED_BITS'(rest) * SCALED_BITS'(BLOCK_BANKS);
  assign bank = (BANK_ID_BITS'(block) << OFFSET_BITS) | BANK_ID_BITS'(scaled >> REST_BITS);
  assign index = crc[INDEX_BITS-1:0];

  logic unused_bits;
  assign unused_bits = ^{scaled[REST_BITS-1:0], crc[HASH_BITS-SELECT_BITS-1:INDEX_BITS]};

endmodule
