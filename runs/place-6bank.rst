Placement at six banks
======================

Run place-6bank took both levels of the six-bank netlist (commit 9220be0 for the RTL, commit 6a36af7 for the flow) through synthesis, floorplan, scan swap, placement and scan stitching with ``make THREADS=8 place-slice views-slice place-top checks pictures early``. Timing is at SS with the SDC's 5% derates, the setup uncertainty of 23.1 ps, scan flops and clock gates in, and ideal clocks. The SRAM has a typical view only, so its timing is an estimate derated by 10%.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Placed cells
     - SLVT
     - WNS / TNS (ps)
     - Worst hold (ps)
     - Static drop VDD / VSS
   * - ``cce_slice``
     - 145.75 x 118.80
     - 62.0%
     - 41,154
     - 6.6%
     - 0 / 0 (worst endpoint +42.6)
     - +8.3
     - 0.63% / 0.64%
   * - ``cce_top``
     - 708.91 x 353.70 (2.00:1)
     - 61.2%
     - 95,604
     - 17.5%
     - -3.4 / -12.5
     - +7.7
     - 1.25% / 1.32%

The top's five failing endpoints are window registers of ports 5, 6 and 10 (``fallback_held`` and ``same_bank``). The worst path has 16 gates between two flops: the port register's key bits, the CRC's XOR tree, the bank select, the window's bank compare and the fallback choice. Wire delay on it is under 30 ps, so the depth comes from the RTL, not the layout. At -3.4 ps it is well inside the 38 ps (5% of the period) allowed at this stage, and it is the first path to shorten if the clock tree or routing costs more.

.. code-block:: text

   u_ingress.g_port[6].u_window.fallback_held$_DFF_P_/D  716.80  720.22  -3.43 (VIOLATED)
   u_ingress.g_port[6].u_window.same_bank[1]$_DFFE_PP_/D  721.93  725.23  -3.31 (VIOLATED)
   u_ingress.g_port[10].u_window.same_bank[3]$_DFFE_PP_/D 717.45  719.51  -2.06 (VIOLATED)

The floorplan check passed at both levels (every SRAM pair facing and flush north, slices R0 above and MX below, channels at most 12 um, pins on their sides, utilization within 62% +-3, 12 chains in each slice and 19 of the top's own, every clock gate's test enable on ``scan_en``). The same script fails on a placed slice with one SRAM turned to R0 and on a top with slice 5 upright.

The static drop is an estimate from the placer's default activity and the SRAM Liberty power of about 7 mW a macro, against the 2 mW that the specification counts, at the SS supply of 0.63 V. The top is fed from its bumps at a 50 um pitch. The power analysis warned that 8 supply pins of the slices have metal that no wire of the top joins, so the top's figure takes them as joined. That connection is checked again after routing.

The placement depends on the thread count. CI runs with the default of 4 threads, and its run on a clean clone (run ci-6bank, commit ba92eb8) gave the top WNS 0 with +5.1 ps on its worst endpoint, worst hold +8.9 ps, 95,425 cells, 16.9% SLVT and 60.9% utilization. The same run's drop estimate at the top was 1.61% (VDD) and 1.92% (VSS), which is close to the 2.0% share of the top, so the drop is checked again with the workload's activity at sign-off. The slice's figures did not change with the thread count. The pending row for the top's setup was removed after that run.

Not run: clock tree, routing, detailed timing with parasitics from routing, and every sign-off check beyond the early ones.
