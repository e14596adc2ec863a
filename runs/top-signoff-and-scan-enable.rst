Top sign-off of route-4 and the scan enable tree
================================================

This record covers the full sign-off runs of the top on the layout of route-4 (*SRAM via landings, the overflow figure and the top's setup margins*), the electrical fault that they found in the scan enable tree, and the rebuilt top (route-5).

Runs on route-4
---------------

Run signoff-top-3 (commit c5b44e2, 10 jobs) passed lock, size, structure, design, equivalence, bench, coverage, gatesim (24 of 24), crossings, rtl, mutants, placement and grid. Its DRC check drew 519 of the die's 2,592 windows and found only markers of the rule classes that stock blocks break, with no M4.W.3 left. It failed because ``signoff/pending`` still listed the M4.W.3 row, which was then removed (commit 2bbf19b). The run was then stopped by the machine running out of memory, when a second sign-off run and CI had started beside it. Run signoff-top-4 (commit 2bbf19b) was cut off by a restart of the machine after its mutant check.

Run signoff-top-5 (commit 4b9080f, 8 jobs, ``--record``) was started on a rebuild of route-4 from the committed files, whose top gave the same final timing as route-4 (+19.40 ps setup, +5.71 ps hold). Every check that it reached passed except one:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3700 s
           note: the deck ran on 519 of the die's 2592 windows; --seed draws others
   FAIL  electrical   11 of 13 items passed, 4075 s
           fail slew/func/SS: 40 pins over; worst u_ingress.lane_data[1561]$_DFF_P_/SE 0.3479 ns (at most 0.32), load_slew110243/A 0.3479 ns (at most 0.32)
           fail slew/shift/SS: 40 pins over; worst u_ingress.lane_data[1561]$_DFF_P_/SE 0.3479 ns (at most 0.32), load_slew110243/A 0.3479 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 4080 s
   PASS  corners      11 of 11 items passed, 4080 s
   PASS  grid         7 of 7 items passed, 4294 s

The checks before DRC were lock, size, design, structure, equivalence, bench, coverage, placement, rtl, gatesim, mutants, power and crossings, and all passed. The run was stopped after grid, during the audit of the shift constraints, once the fault below was found and fixed, so its LVS, drop and constraint checks were not reached.

The scan enable tree's slew
---------------------------

The 40 pins are one net: ``rebuffer2699``, a BUFx2 left in the scan_en tree by repair at placement, drove 39 scan enables (47 to 57 fF). The flow's timer read 50 ps there, because the functional constraints hold scan_en at 0 and the timer gives nets behind a case-analysis constant no slew. With scan_en freed, it read 357 ps on the same database and parasitics, close to sign-off's 348 ps, which times those nets in both modes. So no repair in the flow had seen the net.

A first try freed scan_en for every repair of slew and load. On the slice, whose repair then found nothing to do, that still changed the layout, and on the top a second repair of slew and load after timing repair inserted 6,176 buffers and ended 32.6 ps short of setup. It was dropped.

The route stage now frees each port that a level lists (``held_tree_ports``, scan_en at the top), walks its buffer tree, and upsizes each buffer whose net sees more than the level's target (``held_tree_slew``, 280 ps, 12% inside the limit), before detailed placement and detailed routing. On route-4's routed database it made 8 size steps, with the worst tree slew at 278.7 ps. The slice lists no port, and its layout is unchanged (the same DEF as route-4).

Route-5
-------

Route-5 (commit f18fcbb) rebuilt the top with the step above. The slice is that of route-4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-4
     - Route-5
   * - Setup at SS, flow's final timing
     - +19.4 ps
     - +15.9 ps
   * - Hold at FF
     - +5.7 ps
     - +5.2 ps
   * - Scan enable tree, worst slew with scan_en freed
     - 357 ps
     - 278 ps (9 size steps)
   * - Global route overflow
     - 63 tracks
     - 80 tracks
   * - Router violations
     - 0
     - 0
   * - Cells, SLVT share, utilization
     - 134,388, 24.50%, 62.8%
     - 134,389, 24.50%, 62.8%

The overflow lies in the same places as in route-4 (the gcell columns at x = 59.3 um and in the spine from x = 229 to 243 um), and the pending row gives route-5's figure.

Sign-off of route-5 (signoff-top-6)
-----------------------------------

Run signoff-top-6 (commit ba4c2d2, 8 jobs, ``--record``) ran the sign-off command in full on route-5. Every check that it finished passed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 990 s
   PASS  gatesim      24 of 24 items passed, 1190 s
   PASS  mutants      2 of 2 items passed, 2483 s
   PASS  power        4 of 4 items passed, 3508 s
   PASS  drc          3 of 3 items passed, 3523 s
   PASS  grid         7 of 7 items passed, 4776 s
   PASS  ir           2 of 2 items passed, 5261 s
   PASS  electrical   13 of 13 items passed, 5674 s
   PASS  slack        36 of 36 items passed, 5681 s

The others that passed were lock, size, design, structure, equivalence, bench, coverage, crossings, rtl, placement, parasitics, corners and macros. DRC drew 519 of the 2,592 windows. The worst slacks in its timing reports are below, and the drop is 0.34% on VDD and 0.49% on VSS from the 1,008 VDD and 980 VSS bump points.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - func
     - +13.5 ps
     - +22.0 ps
     - +156.7 ps
     - +6.0 ps
   * - shift
     - +614.0 ps
     - +22.0 ps
     - +691.9 ps
     - +6.0 ps

TNS is 0 in both modes. When this was written the run was still in its audit of the shift constraints, and the sdc, constrained, exceptions, clocks, routing, levels, goals, faults and record checks had not reported. The audit of the shift constraints at SS alone ran for over 47 minutes in signoff-top-5 too.

The full run to a verdict
-------------------------

Run signoff-top-7 (commit e6c453f, 8 jobs, ``--record``) repeated the full sign-off on the same layout with the new testbench, and ran for about 4 hours 11 minutes to its verdict:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 12843 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 12843 s
   ERROR clocks       0 of 1 items passed, 12843 s
   ERROR constrained  0 of 1 items passed, 12843 s
   PASS  ir           2 of 2 items passed, 13630 s
   PASS  routing      6 of 6 items passed, 15044 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail cce_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL cce_top (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, levels; not applicable: frozen, antenna, rebuilt, faults, record

The 24 checks that passed include bench (16 of 16), coverage, mutants, gatesim (24 of 24), equivalence, rtl, crossings, LVS, DRC, electrical, slack, power and drop, and the slacks are those of signoff-top-6 above. The drop is 0.35% on VDD and 0.52% on VSS. Two causes remain, and neither is a fault of the layout:

- The constraint audit runs in one openroad session a mode, one after the other. The shift mode's audit finished in about 68 minutes. The functional mode's was stopped at its time-out of 60 minutes, with 685 of its 961 port checks written, so the four checks that read it were not judged. The configuration now sets ``patience = 3``.
- The levels check needs the slice's own full run under ``build/signoff/cce_slice``, on the same GDS. signoff-slice-4 judged that GDS, but its folder had been cleared with the build folder. The slice's full run signoff-slice-5 (commit 8ab5986, 6 jobs, ``--record``) then gave SIGNOFF PASS on that GDS with the current testbench, with 27 checks passed, setup +11.4 ps at SS, hold +13.3 ps at FF, power 127.8 mW and a drop of 0.33%.

The four constraint checks and levels stand in ``signoff/pending`` until a full run with these settings judges them.

The run with patience 3
-----------------------

Run signoff-top-8 (commit 22856c8, 8 jobs, ``--record``) repeated the full run on the same layout, rebuilt from the committed files, with ``patience = 3`` and the slice's full run signoff-slice-6 (SIGNOFF PASS) in the build folder. It started with the five rows of the top in ``signoff/pending``, which the command reads at the start of a run. The shift mode's audit took about 90 minutes and the functional mode's about 85 minutes, both within the tripled time-out. All four checks that read the audit passed every item of their own, and each failed only on its pending row, under which nothing failed any more:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 6295 s
   FAIL  exceptions   3 of 4 items passed, 16733 s
           fail pending/*: nothing fails under the pending row cce_top:exceptions: remove the row
   FAIL  clocks       16 of 17 items passed, 16733 s
           fail pending/*: nothing fails under the pending row cce_top:clocks: remove the row
   FAIL  constrained  19 of 20 items passed, 16733 s
           fail pending/*: nothing fails under the pending row cce_top:constrained: remove the row
   FAIL  sdc          21 of 22 items passed, 16735 s
           fail pending/*: nothing fails under the pending row cce_top:sdc: remove the row

Every other check that reported before the run was stopped passed, as in signoff-top-7 (bench, coverage, mutants, gatesim, equivalence, rtl, crossings, LVS, DRC, grid, placement, power, electrical, parasitics, slack, corners and macros). The ir check passed at 17,648 s, with a worst static drop of 2.77 mV on VDD and 3.80 mV on VSS in its solver logs. The run was stopped at about 4 hours 55 minutes, before routing, levels and goals reported, so that this work could land within the session. Its verdict is therefore not known, and it could not have been SIGNOFF PASS with the stale rows in place.

The five rows of the top (sdc, exceptions, clocks, constrained and levels) are removed from ``signoff/pending``. The top's next full run is the one that can give SIGNOFF PASS. It needs about five hours, with the slice's full run beside it in the build folder for the levels check.

The verdict: SIGNOFF PASS (signoff-top-9)
-----------------------------------------

Run signoff-top-9 (commit 0289235, 8 jobs, ``--record``) repeated the full run on the same layout, with only the overflow row of the top in ``signoff/pending`` and the slice's passing run signoff-slice-6 in the build folder. It ran for 5 hours 4 minutes and gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 5629 s
   PASS  power        4 of 4 items passed, 5898 s
           note: each cce_slice counts with the 127.8 mW of its own run
   PASS  clocks       16 of 16 items passed, 16747 s
   PASS  constrained  19 of 19 items passed, 16747 s
   PASS  exceptions   3 of 3 items passed, 16747 s
   PASS  sdc          21 of 21 items passed, 16748 s
   PASS  ir           2 of 2 items passed, 17182 s
   PASS  routing      6 of 6 items passed, 18253 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other checks that passed are lock, size, design, structure, equiv, bench (16 of 16), rtl, coverage, gatesim (24 of 24), lvs, crossings, mutants, placement, grid, macros, drc, electrical, parasitics and corners. The functional audit took about 100 minutes and the shift audit about 90, one after the other, within the tripled time-out.

Its figures (``report.json`` of the run; TNS is 0 in both modes):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - func
     - +13.5 ps
     - +22.0 ps
     - +156.7 ps
     - +6.0 ps
   * - shift
     - +614.0 ps
     - +22.0 ps
     - +691.9 ps
     - +6.0 ps

Worst static drop 3.80 mV (0.54%), power 1,069.8 mW with each slice counted at the 127.8 mW of its own run, utilization 62.8% with the slices counted as macros, 134,389 cells, die 717.552 x 358.020 um, 0 router violations and 0 DRC violations in the windows that the deck ran. Coverage is 99.04% of lines and 97.99% of branches, and mutants 100% and 90% (control). The run wrote its figures to ``runs/signoff.csv``. The global-route overflow of 80 tracks is not judged by this command and stays in ``signoff/pending`` as the flow gate's listed miss.

A partial run of the raised top's constraint, routing and level checks (``--only``, 4 jobs) was started beside this one about 1 hour 15 minutes into it, and stopped by hand about two hours later, before any of its checks reported, when available memory fell to about 9 GB as the top's shift audit began. It decided nothing.

