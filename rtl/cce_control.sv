// Control, configuration and resets

module cce_control
  import cce_pkg::*;
(
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0] apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  output logic                     core_rst_n,
  output logic                     slice_rst_n,
  output logic                     cfg_valid,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [31:0]              cfg_data,
  output logic [SLICES-1:0]        dbg_req_valid,
  output logic [DBG_ADDR_BITS-1:0] dbg_req_addr,
  input  logic [SLICES-1:0]        dbg_rsp_valid,
  input  logic [SLICES*32-1:0]     dbg_rsp_data
);

  localparam int GROUP_ADDR_BITS = SLICE_BITS + DBG_ADDR_BITS;

  logic                       presetn_sync;
  logic                       core_reset;

  logic                       write_valid;
  logic [CFG_ADDR_BITS-1:0]   write_index;
  logic [RATE_BITS-1:0]       write_data;
  logic [CFG_REGS*32-1:0]     values;
  logic [CFG_REGS-1:0]        pending;
  logic                       take_valid;
  logic [CFG_ADDR_BITS-1:0]   take_index;
  logic                       resend;
  logic                       sender_busy;
  logic                       cfg_lost;
  logic                       cfg_busy;

  logic                       cfg_req;
  logic [CFG_ADDR_BITS-1:0]   cfg_hold_addr;
  logic [RATE_BITS-1:0]       cfg_hold_data;
  logic                       cfg_ack;
  logic                       cfg_lost_core;

  logic                       group_abort;
  logic                       group_start;
  logic [GROUP_ADDR_BITS-1:0] group_addr;
  logic                       group_done;
  logic                       group_error;
  logic [31:0]                group_data;
  logic                       group_req;
  logic [GROUP_ADDR_BITS-1:0] group_hold_addr;
  logic                       group_ack;
  logic [31:0]                group_hold_data;

  // Inputs read nowhere in this block
  logic [14:0]                unused_inputs;
  assign unused_inputs = {scan_en, apb_paddr[1:0], apb_pwdata[31:RATE_BITS]};

  // Resets
  cce_reset_core u_reset_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  cce_reset_apb u_reset_apb (
    .pclk         (pclk),
    .presetn      (presetn),
    .rst_n        (rst_n),
    .presetn_sync (presetn_sync),
    .core_reset   (core_reset)
  );

  // APB domain
  cce_apb_port u_apb (
    .pclk         (pclk),
    .presetn_sync (presetn_sync),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr[APB_ADDR_BITS-1:2]),
    .pwdata       (apb_pwdata[RATE_BITS-1:0]),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_data   (write_data),
    .values       (values),
    .cfg_lost     (cfg_lost),
    .core_reset   (core_reset),
    .cfg_busy     (cfg_busy),
    .group_start  (group_start),
    .group_addr   (group_addr),
    .group_done   (group_done),
    .group_error  (group_error),
    .group_data   (group_data)
  );

  cce_cfg_regfile u_regfile (
    .pclk         (pclk),
    .presetn_sync (presetn_sync),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_data   (write_data),
    .take_valid   (take_valid),
    .take_index   (take_index),
    .resend       (resend),
    .values       (values),
    .pending      (pending)
  );

  cce_cfg_sender u_sender (
    .pclk          (pclk),
    .presetn_sync  (presetn_sync),
    .pending       (pending),
    .values        (values),
    .take_valid    (take_valid),
    .take_index    (take_index),
    .resend        (resend),
    .busy          (sender_busy),
    .cfg_lost      (cfg_lost),
    .cfg_req       (cfg_req),
    .cfg_hold_addr (cfg_hold_addr),
    .cfg_hold_data (cfg_hold_data),
    .cfg_ack       (cfg_ack),
    .cfg_lost_core (cfg_lost_core)
  );

  assign cfg_busy = sender_busy || (|pending);

  // End group reads on cfg_lost as well, since a core reset shorter than a pclk period can pass the pin synchronizer unseen
  assign group_abort = core_reset || cfg_lost;

  cce_apb_group_request u_group_request (
    .pclk            (pclk),
    .presetn_sync    (presetn_sync),
    .abort           (group_abort),
    .start           (group_start),
    .start_addr      (group_addr),
    .done            (group_done),
    .error           (group_error),
    .data            (group_data),
    .group_req       (group_req),
    .group_hold_addr (group_hold_addr),
    .group_ack       (group_ack),
    .group_hold_data (group_hold_data)
  );

  // Core domain
  cce_cfg_receiver u_receiver (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_req       (cfg_req),
    .cfg_hold_addr (cfg_hold_addr),
    .cfg_hold_data (cfg_hold_data),
    .cfg_ack       (cfg_ack),
    .cfg_lost      (cfg_lost_core),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data)
  );

  cce_apb_group_forward u_group_forward (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .group_req       (group_req),
    .group_hold_addr (group_hold_addr),
    .group_ack       (group_ack),
    .group_hold_data (group_hold_data),
    .dbg_req_valid   (dbg_req_valid),
    .dbg_req_addr    (dbg_req_addr),
    .dbg_rsp_valid   (dbg_rsp_valid),
    .dbg_rsp_data    (dbg_rsp_data)
  );

endmodule
