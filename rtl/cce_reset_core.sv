// Core reset synchronizer and distribution

module cce_reset_core (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic slice_rst_n
);

  logic pin_sync;
  logic stage;

  // Synchronize the pin as data, because the scan flops have no asynchronous reset
  cce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_pin_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (pin_sync)
  );

  // Distribute with equal depth
  always_ff @(posedge clk) begin
    stage <= pin_sync;
    core_rst_n <= stage;
    slice_rst_n <= stage;
  end

endmodule
