Four-state reset run and scan shift run
=======================================

Both runs are the project's own and run in CI. They were first run on a clone of commit d0ae420 (``make reset-x reset-x-netlist scan-shift``), 9 to 17 s in all.

The four-state reset run starts from every register at X with both clocks running, holds ``rst_n`` low for 40 ``clk`` cycles and ``presetn`` for 8 ``pclk`` cycles with the other inputs idle, and checks that ``mark_ready``, ``rate_valid``, ``scan_out``, ``apb_pready`` and ``apb_pslverr`` carry no X or Z once the resets have acted, that ``rate_data`` is known whenever ``rate_valid`` is 1, and that ``mark_ready`` and ``rate_valid`` stay 0 for the 128 cycles of SRAM initialization. It runs on the RTL and on both synthesized netlists, whose inferred clock gates fold the reset into their enables.

The scan shift run shifts an alternating pattern and a walking one through every chain with ``scan_en`` at 1 and both clocks at 100 MHz, and compares each ``scan_out`` from exactly the chain's length on. The top runs with the eight slice netlists inside.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Reset, RTL
     - pass: 1,749 ``clk`` and 132 ``pclk`` cycles checked, every ``mark_ready`` at 1 from cycle 1,357
   * - Reset, synthesized netlists
     - pass, same cycle counts
   * - Scan shift, slice
     - pass: 12 chains of 914 flops
   * - Scan shift, top
     - pass: 115 chains (0 to 95 of 914 flops in the slices, 96 to 113 of 719 or 720, chain 114 on ``pclk`` of 291)

Each was seen to fail on a bad input: the reset of one valid bit removed in the RTL (``mark_ready`` at X, 5,044 errors), the enable of an inferred clock gate tied low in the top netlist (``apb_pslverr`` at X), two scan inputs swapped in the slice and in the top (both chains fail), one chain of the top cut (that chain fails), and one inferred clock gate of the slice with its test enable tied low (that chain reads X).

The RTL reset run cannot catch a clock gate of ``cce_clock_gate`` that is not forced on during reset (review note R6), because those gates clock only data registers that have no reset. The netlist run covers the gates that synthesis infers. Only the placed netlists were shifted, not the routed ones, and capture is not tested.
