// APB reset synchronizer

module cce_reset_apb (
  input  logic pclk,
  input  logic presetn,
  input  logic rst_n,
  output logic presetn_sync,
  output logic core_reset
);

  logic core_running;

  // Synchronize the pin as data, because the scan flops have no asynchronous reset
  cce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_presetn_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (presetn_sync)
  );

  // Follow the core reset pin in the APB domain
  cce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (rst_n),
    .q     (core_running)
  );

  assign core_reset = !core_running;

endmodule
