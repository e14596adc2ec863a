Routing both levels to timing closure
=====================================

Run route-3 built both levels from the committed files of commit 7681889 (``make final-checks``, 4 threads) and met setup and hold at both levels in the flow's own timing. It was reached from the first routing of the top (run route-top-1) through the trial runs below, each a copy of the flow with the change named, started from synthesis. Figures are the flow's final timing on extracted parasitics, setup at SS and hold at FF, with the SLVT share from the routed-level checks. The sign-off command's figures are in the sign-off records.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top WNS / TNS (ps)
     - Top hold (ps)
     - Top overflow (tracks)
     - Top SLVT
   * - route-1
     - flow of commit 8c83511 with the margin around the slice, channel-mouth blockages, density 0.55 and SLVT recovery at 25 ps
     - -87.1 / -30,825
     - -1.9
     - 2,970
     - 8.2%
   * - trial A
     - constraints read again after the wire estimate, setup repaired again after SLVT recovery
     - -85.0 / -26,793
     - +1.3
     - 2,852
     - 27.9%
   * - trial B
     - A with the global router's derate on M4 to M7 cut from 25% to 15%
     - -56.3 / -1,277
     - +5.2
     - 812
     - 24.5%
   * - trial C
     - A with the spine east of the first column held to 25% cell density
     - global routing stopped
     -
     -
     -
   * - trial D
     - A with the ``scan_en`` tree built after the timing-driven placement
     - -66.6 / -10,276
     - +2.4
     - 3,672
     - 30.0%
   * - trial E
     - D with M3 to M7 derated by 15%
     - -23.5 / -59
     - +6.9
     - 1,102
     - 29.1%
   * - trial F
     - E with M3 to M7 derated by 10%
     - -18.0 / -181
     - +5.4
     - 57
     - 27.3%
   * - trial G
     - E with repair on the extracted routes and the SLVT share capped at 24.5%
     - -21.3 / -696
     - +5.2
     - 257
     - 24.5%
   * - route-2
     - G with M3 to M7 derated by 10% (commit 76307b5)
     - -10.0 / -14
     - +6.4
     - 64
     - 24.5%
   * - route-3
     - route-2 at the router's higher repair effort (commit 7681889)
     - +8.7 / 0
     - +7.2
     - 55
     - 24.5%

Route-1 had two faults of its own. The reset pins' max-delay bound adds the mean clock arrival as it stands when the constraints are read, and the route stage read them before the wires were estimated, so the bound stood 80 to 100 ps short during repair. Setup repair then took the reset path for out of reach and stopped early on the rest (``The miss is over 4 % of the period, so it was not closed at higher prices``). The SLVT recovery after that repair swapped 22,337 cells back to LVT with no repair after it, and detailed routing ended at -87 ps on the crossbar's lane registers. The ``scan_en`` tree, built on the first placement, had leaf nets with up to 1,046 ps of slew after the second placement moved their sinks.

Trial C shows where the top's routing is tight. With the spine above the second to fourth columns held to a quarter of its area, its cells were placed elsewhere and the global router stopped on the channel between slices 5 and 6:

.. code-block:: text

   [WARNING GRT-1285] 1520 nets must cross the edge of the area from (367.1, 20.5) to (380.2, 140.2) um, but at these settings the router counts 947 tracks across it

In the other runs the overflow that remains lies in two places: the spine between x = 220 and 260 um, where the crossbar spreads east of the first column and the lanes of the six far slices pass over it, and the channel between slices 5 and 6 just south of the spine, where the 390 lane and credit wires of slice 6 turn down the 12 um channel to its pins. Each of the channel's gcell edges offers 14 to 26 vertical tracks after the derate. The M2 derate of 25% stays, since M2 gives tracks to pin access.

Trials B, E and F show that the global router's derate moves both the overflow and the slack. A likely cause, not checked wire by wire, is that at 25% the global router detours wires around gcells that detailed routing can use, and repair then times the detours. Detailed routing left no violation at any of these settings.

Timing in route-3
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup WNS at SS, worst endpoint
     - 0 (+16.5 ps)
     - 0 (+8.7 ps, ``u_ingress.g_rate[0].u_output.out_data[47]``)
   * - Hold at FF
     - +14.0 ps
     - +7.2 ps
   * - Global route overflow
     - 1 track
     - 55 tracks
   * - Router violations
     - 0
     - 0
   * - Cells (no fill or taps), SLVT
     - 52,638, 3.2%
     - 131,639, 24.5%
   * - Utilization of the core, no fill
     - 68.2%
     - 62.6% (slices counted as macros)
   * - Clock arrival at SS, late, min to max
     - registers 196.6 to 242.7 ps, SRAMs 203.9 to 213.0 ps
     - registers 474.7 to 536.2 ps, slice clock pins 262.4 to 277.5 ps

The top's place, clock and route stages took 51 s, 155 s and 481 s, against 53 s, 37 s and 176 s at normal effort. The flow's own drop estimate at the top, with default activity and 150 mW a slice, is 2.33% on VDD and 1.91% on VSS against the 2.0% share. The sign-off command measures the drop with the testbench's activity.

What was not done: the trial runs were judged on the flow's own timing, not by the sign-off command. The overflow of both levels stands in ``signoff/pending``.

The pictures ``runs/pictures/route-3-top.png``, ``route-3-top-small.png`` and ``route-3-slice.png`` were drawn from the final DEFs of this run by ``scripts/picture.tcl`` (``STAGE=final``, ``WIDTH`` 1400, 700 and 700), without M1 to M3 and the supply nets.

.. image:: pictures/route-3-top.png
   :alt: Routed top: eight slices in two rows, the spine between them, port registers on the west edge and output registers on the east edge

.. image:: pictures/route-3-slice.png
   :alt: Routed slice: twelve SRAMs along the north edge, lane pins at the south end of the west edge
