{
  "top": "cce_slice",
  "files": [
    "rtl/cce_pkg.sv",
    "rtl/cce_clock_gate.sv",
    "rtl/cce_sram_128x64.sv",
    "rtl/cce_lfsr.sv",
    "rtl/cce_ingress_fifo.sv",
    "rtl/cce_update_queue.sv",
    "rtl/cce_bank_merge.sv",
    "rtl/cce_rate_law.sv",
    "rtl/cce_bank.sv",
    "rtl/cce_slice_config.sv",
    "rtl/cce_rate_arbiter.sv",
    "rtl/cce_group_read.sv",
    "rtl/cce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cce_tb",
    "files": [
      "rtl/cce_sync.sv",
      "rtl/cce_reset_core.sv",
      "rtl/cce_reset_apb.sv",
      "rtl/cce_apb_port.sv",
      "rtl/cce_cfg_regfile.sv",
      "rtl/cce_cfg_sender.sv",
      "rtl/cce_cfg_receiver.sv",
      "rtl/cce_apb_group_request.sv",
      "rtl/cce_apb_group_forward.sv",
      "rtl/cce_control.sv",
      "rtl/cce_hash.sv",
      "rtl/cce_mark_port.sv",
      "rtl/cce_window.sv",
      "rtl/cce_allocator.sv",
      "rtl/cce_credit_counter.sv",
      "rtl/cce_crossbar.sv",
      "rtl/cce_rate_stage.sv",
      "rtl/cce_ingress.sv",
      "rtl/cce_top.sv",
      "rtl/sim/fakeregfile_128x64.sv",
      "model/cce_model.sv",
      "build/eco/tb/cce_tb_tracker.sv",
      "build/eco/tb/cce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collide",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=held_rate",
      "+test=group_read",
      "+test=dither",
      "+test=scan",
      "+test=hot_group",
      "+test=apb",
      "+test=window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cce_model.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/sim/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eco/cce_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parametrizable combinatorial parallel LFSR/CRC (the reference parallel LFSR/CRC generator): the unrolled construction of the hash and the PRBS"
    ]
  }
}
