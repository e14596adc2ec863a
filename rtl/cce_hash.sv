// Flow group hash

module cce_hash
  import cce_pkg::*;
(
  input  logic [KEY_BITS-1:0]   key,
  output logic [GROUP_BITS-1:0] group
);

  cce_lfsr #(
    .WIDTH      (GROUP_BITS),
    .POLY       (HASH_POLY),
    .DATA_WIDTH (KEY_BITS),
    .GALOIS     (1'b1)
  ) u_crc (
    .data_in   (key),
    .state_in  (HASH_INIT),
    .state_out (group)
  );

endmodule
