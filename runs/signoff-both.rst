Full sign-off of both levels
============================

Runs signoff-slice-3 and signoff-top-1 ran the whole sign-off command on the routed databases of run route-3, the slice first (``signoff run signoff/cce_slice.toml -j 4 --record``, 51 minutes), then the top (``signoff run signoff/cce_top.toml -j 2 --record``, still running after three hours when this record was written). The slice's run was started on the files of commit a6b2e6c and the top's on commit dbb283f. The commits after 7681889 changed the sign-off configurations, the bump list's header and an SDC comment, and the top's rebuilt netlist is byte for byte that of run route-3. The figures are in ``runs/signoff.csv``.

An earlier slice run on the layout of run route-2 (signoff-slice-2) was stopped after its structure check failed on the twelve unread ``cfg_data`` bits, which are now listed with their reason, and after it was found that neither configuration had a power section. Before that, the first try could not read the routed netlist because ``sram_clock_buffer_N`` named both a cell and a net.

Slice
-----

SIGNOFF FAIL: 26 checks passed, gatesim failed, and frozen, antenna, rebuilt, levels, goals, faults and record do not apply to this configuration.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2342 s
   PASS  drc          3 of 3 items passed, 2761 s
           note: 29894 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 163 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  ir           2 of 2 items passed, 2592 s
   FAIL  gatesim      0 of 24 items passed, 2761 s
           fail synth/test=latency: fails from seed1, seed2, seed3, ones: %Error: cce_window.sv:324: Assertion failed in cce_tb.dut.u_ingress.g_port[0].u_window: window slots and ages disagree

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
   * - Setup slack, func, SS / TT / FF
     - +9.9 / +57.5 / +80.7 ps
   * - Hold slack, func, SS / TT / FF
     - +31.3 / +19.2 / +12.8 ps
   * - Setup slack, shift, SS
     - +4,234 ps
   * - Clock latency, skew at the registers, skew at the ports
     - 213.7 ps, 42.2 ps, 21.8 ps
   * - Power on the workload (TT), of which SRAMs
     - 127.4 mW, 109.6 mW
   * - Static IR drop
     - 0.39% (2.76 mV), against 1.0%
   * - Router violations, DRC violations
     - 0, 0
   * - Utilization, die area
     - 68.2%, 17,890.7 um2
   * - Coverage, mutants (all, control)
     - 99.0% lines, 97.9% branches; see the CI record for the top's figures

Gatesim runs the bench on the synthesized and the routed netlist of the slice, with the rest of the top as RTL around it, from three random starts and from all ones. Every run stopped at its first clock edge, because the assertions in the top's window RTL judge their registers whenever the window's own reset input is high, and from a random start that input is high for the cycles before the core reset reaches it through its synchronizer. This is a fault of the assertions, not of the logic, and no output was judged. Until it is mended, the gate-level runs give nothing about the netlists. Equivalence of both netlists with the RTL is proved (equiv and rtl pass, with 154 of 34,744 compare points of the rate law resting on 20,000 random cycles).

Top
---

The full run on commit dbb283f (signoff-top-1) could not read the functional SDC in every check that times the layout:

.. code-block:: text

   ERROR slack        0 of 1 items passed, 6381 s
           error run: openroad exited with 1: Error: constraints/cce_top.func.sdc:35: scan_in[114] already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

The pclk chain's scan ports got a clk budget and then a pclk one. The router's timer had replaced the first, and OpenSTA refuses to. Commit eb6f829 gives each scan port one budget, and the top rebuilt from synthesis with it gave the same routed netlist, DEF and SPEF, byte for byte, so the run's other checks stand for that commit. Crossings, parasitics, slack, clocks, electrical, sdc, exceptions, constrained, corners, power and IR drop were run again on eb6f829 (``--only``, out folder ``build/signoff/cce_top.timing``), and the crossings check there first listed 79 crossings without an entry. They now have entries in ``signoff/cce_top.toml`` (commit a4f50d4), and the check passes with 8 of 8 items.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, equiv, placement, bench, coverage, rtl, grid, macros, lvs, routing
     - pass (full run)
   * - gatesim
     - fail: from seed 1 and from all ones, an assertion of the slice's FIFO RTL (``ingress FIFO overflow``), which runs around the top's netlist, fires before the synchronized core reset has acted; seeds 2 and 3 pass
   * - crossings, power
     - pass (second run)
   * - drc, mutants and the second run's remaining checks
     - not finished when this record was written: DRC had run on 149 of its windows; of the second run, IR drop had measured VDD (3.69% against 2.0%, a miss) and not VSS, and parasitics, slack, clocks, electrical, sdc, exceptions, constrained and corners had written their reports but no verdict

Timing of the second run, from its reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), worst slack over all path groups:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - +2.0
     - +24.1
   * - func, TT
     - +109.7
     - +13.0
   * - func, FF
     - +152.5
     - +7.0
   * - shift, TT
     - +662.2
     - +13.0

Power on the workload at TT is 45.1 mW in the top's own cells (the sum of ``power/instances.tsv``), and each slice counts with the 127.4 mW of its own run. The flow's own timing of the same layout read +8.7 ps of setup at SS and +7.2 ps of hold at FF, and flat timing +8.73 ps and +7.16 ps.
