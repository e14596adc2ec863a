Launch registers of the raised top's lane wires, and the top's sign-off
=======================================================================

This record covers the setup miss of the raised top at the lane inputs of slice 7, its fix in the timing ECO round, a testbench phase for the bank's reset state, and the top's full sign-off at 1.30 GHz and at 1.35 GHz on the layout after the scan-share fix.

The miss
--------

Run top-eco-slack-2 (commit 408f074) read -1.06 ps of setup at SS on two ends of the raised top, the worst from ``u_ingress.lane_valid[85]`` to ``u_slice_7/mark_valid[1]``. The flow's own timing put that end at +6.78 ps. The register sits at x = 335 um in the spine and drives slice 7's pin through an inverter and three BUFx12f about 75 um apart.

The flow's timer, given the sign-off command's SPEF of that run in place of the flow's, reads the same end at -1.19 ps, so the gap lies in the extraction and not in the timer. On the last net of the path (rebuffer8776 to the pin) both extractions give the same totals, but not the same network:

.. list-table::
   :header-rows: 1

   * - Net ``net8757``
     - Flow's extraction
     - Sign-off's extraction
   * - Resistance / capacitance
     - 1,204 ohm / 19.9 fF
     - 1,209 ohm / 20.2 fF
   * - Resistors
     - 28, none over 50 ohm
     - 10, two of them 462 and 450 ohm
   * - Last buffer / wire delay at SS
     - 38.1 ps / 13.6 ps
     - 45.7 ps / 16.1 ps
   * - Slack of the end
     - +6.82 ps
     - -1.19 ps

A trial extraction with the flow's extractor and no limit on the resistors (one resistor for the net) read +3.31 ps, so the coarser network alone does not account for the gap. This was not traced further. The repair had nothing left to size on the path, and a trial round aimed 20 ps past zero left the end unmoved. Its launch register was still an LVT SDFHx1, because scan flops are don't-use cells in the repair. Swapped to its SLVT twin in a scratch timing session on the sign-off's SPEF, the end went from -1.19 to +13.47 ps at SS, and the hold slack of that register's worst fanout at FF from +15.13 to +10.29 ps.

The fix
-------

Commit 51564d5 adds a step to the ECO round after the repair: every SDFH register whose worst setup slack is under 20 ps and whose hold slack is over 15 ps takes its SLVT twin, which has the same footprint, so no wire changes. The SLVT share is then brought back to 24.5% as before, by swapping the cells with the most slack back to LVT. Only the top sets the bound, and the slice's round gives the same database as before (eco-4, checked by checksum).

.. list-table::
   :header-rows: 1

   * - Raised top
     - eco-3 (d1519d8)
     - eco-4 (51564d5)
   * - Registers swapped to SLVT
     - 0
     - 349
   * - Cells swapped back to LVT for the share
     - not logged
     - 635
   * - Instances changed
     - 1,089 (0.86%)
     - 1,787 (1.42%)
   * - Setup at SS, flow / flat
     - +6.82 / +6.15 ps
     - +8.94 / +8.29 ps
   * - Hold at FF, flow / flat
     - +5.59 / +5.59 ps
     - +5.59 / +5.59 ps
   * - Setup at SS / hold at FF, sign-off command
     - -1.06 / +3.1 ps (top-eco-slack-2)
     - +7.75 / +3.1 ps (top-eco-slack-3)

Run top-eco-slack-3 (commit 343f9f4, 1 job, beside the top's full run) ran the command's slack, electrical and frozen checks on the raised top. Frozen and electrical passed. Slack passed every item except the pending row of the old miss, which the command fails once nothing fails under it, so the row was removed (commit 922a259). The run is no sign-off, since 29 checks did not run. The equivalence of the new ECO netlist with the RTL passed (``make eq-eco``).

The bank's reset state
----------------------

Mutants 90 and 99 of the slice's draw reset ``marks_paid`` to 0, so that the first forced scan step after a core reset waits for about 256 marks. No run kept a bank issuing marks in every slot early enough to see it. The first phase of the ``hot_group`` run now keeps one bank of each of slices 0 to 5 busy from the rise of ``mark_ready``, on groups that the scan reaches last, and fails a busy bank whose first scan update has not left 48 cycles after the rise. The phase was written from the specification's rule 4 by an engineer who did not write the bank.

.. list-table::
   :header-rows: 1

   * - First scan updates after the rise
     - Bank as built
     - ``marks_paid`` reset to 0
   * - Busy banks
     - 28 to 32 cycles
     - 276 to 279 cycles; fails with ``bank 1.1, kept busy with marks, sent no scan update within 48 cycles of mark_ready rising``
   * - Idle banks (slice 6)
     - 23 to 28 cycles
     - not recorded

The sign-off command's slice checks (lock, design, bench, mutants) on this testbench catch 90 and 99 in ``hot_group``: control 90% (18 of 20, was 80%), all 96.7% with survivor 22. The top's draw is unchanged at 100% and 90% with survivors 94 and 101, and all 12 runs pass at both levels. The phase does not itself check that the busy banks never idle, it covers only the first forced step after the run's first reset at ``scan_interval`` 3, and it moves the later phases of ``hot_group`` to another hot group, which still pass.

Full sign-off of the top at 1.30 GHz
------------------------------------

Run signoff-top-10 (commit 49492a5, 8 jobs, ``--record``) is the sign-off command's full run on the top of route-6 with its closing repair, the first on the RTL after the scan-share fix. It read the slice's run signoff-slice-8 for its levels check. It ended in SIGNOFF PASS after 5.5 hours, 29 checks passing and frozen, antenna, rebuilt, faults and record not applicable. The functional and shift audits of the constraints, which timed out in signoff-top-7, finished within the tripled patience, and the four constraint checks passed after 4.9 hours of the run. Lines from its report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 5956 s
   PASS  drc          3 of 3 items passed, 4379 s
           note: the deck ran on 519 of the die's 2592 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 18630 s
   PASS  routing      6 of 6 items passed, 19947 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS cce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-10
   * - Setup at SS / hold at FF
     - +14.1 ps / +3.2 ps
   * - Static drop, worst rail
     - 0.43% (3.03 mV)
   * - Power (eight slices at 127.4 mW each from their own run)
     - 1,064.3 mW
   * - Clock skew / latency of the top's own registers
     - 56 ps / 531 ps
   * - Placed cells, utilization
     - 125,982, 62.5%

The DRC deck ran on a fifth of the die's windows, as the command draws them, so the rest of the die was not checked by it.

The raised top's sign-off
-------------------------

Run signoff-top-eco-1 (commit f87ebc8, 8 jobs, ``--record``) is the sign-off command's full run on the raised top of eco-4, with the testbench patch under ``eco/``. It read the slice's run signoff-slice-eco-5 for its levels check. It ended in SIGNOFF PASS after 6.2 hours. Its 30 checks passed, frozen among them, and antenna, rebuilt, faults and record were not applicable. The constraint checks passed after 5.8 hours, and the routing check after 6.2 hours. The functional and shift audits of the constraints took 1.9 and 1.8 hours, against 1.4 and 1.7 hours in signoff-top-10, and finished within the tripled patience. Lines from its report:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 832 s
   PASS  drc          3 of 3 items passed, 4994 s
           note: the deck ran on 519 of the die's 2592 windows; --seed draws others
   PASS  slack        36 of 36 items passed, 7281 s
   PASS  ir           2 of 2 items passed, 7819 s
   PASS  routing      6 of 6 items passed, 22314 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS cce_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-eco-1
   * - Setup at SS / hold at FF
     - +7.75 ps / +3.1 ps
   * - Static drop, worst rail
     - 0.45% (3.14 mV)
   * - Power (eight raised slices from their own run)
     - 1,098.1 mW
   * - Clock skew / latency of the top's own registers
     - 56 ps / 531 ps
   * - Placed cells, utilization
     - 125,982, 62.5%

As in signoff-top-10, the DRC deck ran on a fifth of the die's windows, so the rest of the die was not checked by it.
