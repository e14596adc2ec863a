Timing ECO at 1.35 GHz
======================

The core clock goes from 769 ps to 740 ps by one scripted round of timing repair on each routed level (``make eco``). The round reads the level's routed and filled database at 1.30 GHz, which the frozen flow rebuilds unchanged, and writes the raised level to ``build/LEVEL_eco``. The RTL, the netlist's logic, the outlines, the pins, the SRAM and slice placement and the power grid stay as they are. This record covers round 1 of both levels (run eco-1, commit 00440ad) and the first sign-off of the raised slice.

The round
---------

``flow/eco/round.tcl`` times the start database on its own extraction, takes the fill out, and runs the router's repair on extracted routes with the logic kept (``repair_eco`` in the tool hooks). That repair only resizes cells, swaps Vt flavours and adds or removes buffers, routes the changed nets again and undoes a round that loses. The round then holds SLVT to 24.5% of the cells, fills the rows again, checks the wires and antennas, extracts and writes the reports. It fails on a routing or antenna violation, and when more than 4% of the start instances were added, removed, resized or moved. ``eco_changes.rpt`` counts the changes by kind, and ``eco_change_list.rpt`` lists every changed instance with its master before and after.

The constraints at 740 ps are ``constraints/eco/LEVEL.func.sdc``. They differ from the functional constraints only in the period, so every port budget scales with it. The setup uncertainty stays at 23.1 ps, since the limits are unchanged. A first draft used 3% of the new period (22.2 ps), and the sign-off sdc check failed it against the limit of 0.0231 ns. The top's crossings between ``clk`` and ``pclk`` keep their 769 ps bound.

Two settings came from the first tries on the slice:

- The laypnr session sees an extraction only after it is written and read back as SPEF. Timed without that, the start database showed -7.9 ps of hold at the SRAM write enables, against +14.0 ps with the SPEF, and the repair then padded hold. The round now writes and reads each extraction.
- With a hold margin of zero or more, the repair also pads every end that meets hold narrowly. At the route stage's 14 ps it added 902 hold buffers and left the worst end where it was, so the round mends only ends that fail (a margin of -0.01 ps).

Round 1
-------

The round aims 10 ps of setup past zero at both levels, because sign-off read the slice 4.9 ps and the top 2.4 ps worse than the flow's final timing at 1.30 GHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at SS, 740 ps, before the round (flow)
     - -11.77 ps (19 ends)
     - -12.20 ps (93 ends)
   * - Setup at SS after the round (flow)
     - +12.03 ps
     - +10.68 ps
   * - Hold at FF after the round (flow)
     - +14.04 ps
     - +5.18 ps
   * - Vt swaps, LVT to SLVT / SLVT to LVT
     - 30 / 0
     - 188 / 188
   * - Drive strength changed (with a Vt swap)
     - 6 (1)
     - 150 (33)
   * - Moved only
     - 9
     - 15
   * - Buffers added / instances removed
     - 0 / 0
     - 2 / 0
   * - Instances changed, of the start instances
     - 46 of 52,041 (0.09%)
     - 543 of 134,397 (0.40%)
   * - SLVT share
     - 2.7%
     - 24.5%
   * - Router and antenna violations
     - 0 / 0
     - 0 / 0

The top's round reads the slice's timing views after the slice's round (``make eco-views-slice``, one session a corner). The slice's LEF abstract is the same file as before the ECO. On the top, 188 cells went to SLVT for setup and as many with the most slack went back to LVT, to keep the share at 24.5%.

Checks on the raised levels
---------------------------

- ``make eq-eco`` proved both ECO netlists equal to the RTL (eqcheck, ``scan_en`` held at 0, scan outputs left out as for the routed netlists).
- ``make flat-timing-eco`` timed the raised top with all eight raised slices and their parasitics (run flat-eco-1): func +10.12 ps setup at SS and +5.18 ps hold at FF; shift +610.99 ps and +5.18 ps. TNS 0, no unread constraint line.
- Sign-off of the raised slice, signoff-slice-eco-1 (commit 00440ad, 4 jobs, in a clone with the same commits), ended in SIGNOFF FAIL with 24 checks passed. Timing, the constraint checks and the layout checks passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  slack        36 of 36 items passed, 1351 s
   FAIL  bench        14 of 15 items passed, 2514 s
           fail run/test=collide: BENCH FAIL: [5895] collide: scan update of group 121a 1622 cycles after the last, expected 1536 (reload 5), ...
   PASS  sdc          20 of 20 items passed, 2929 s
   PASS  drc          3 of 3 items passed, 3061 s

  Its figures: setup +8.2 ps at SS and hold +13.3 ps at FF in func, power 131.8 mW, drop 0.34%, 37 cells resized and 10 moved by the frozen check's count, 127 nets rerouted.

The testbench at 740 ps
-----------------------

Sign-off runs the testbench with the design's clock period, so the raised slice is the first run of the testbench at 740 ps. Its collide run fails there. The run puts bursts of marks on one group of each bank around its scan visits, with the rate streams ready on 80% of the cycles. Between cycles 5,895 and 6,521 every scan update of bank 0 of slice 6 (groups 0x1204 to 0x1267) left 86 to 94 cycles after its timer, against the testbench's margin of a third of a 256-cycle round (85 cycles). The same run passes at 769 ps. The engine counts in core cycles, and the one thing that the period changes at the cycle level is the APB clock, now 13.5 core cycles against 13.0. That moves where the testbench's configuration writes and reads fall, and with them its random draws. A whole bank running late together points at its scan stalling while the update queue lacks room, behind a rate stream held by the random ready, which the specification allows. That reading has not been traced in the waves, and the testbench's margin does not allow for such a stall. Whether the scan's delay under bursts is bounded as the specification states, and the testbench's margin right, has not been worked out yet. The mutant and gate-level checks fail on the same run. The coverage build's held_rate run also found a group with more than the tracker's 256 possible states, which the plain held_rate run did not. Each stands in ``signoff/pending``. A fix to the testbench or the RTL goes in as a patch under ``eco/``, as the frozen design's files stay as they are.

Not run
-------

The raised top has not had a sign-off run. It needs about four hours at ``patience = 3`` and was left for a session of its own.
