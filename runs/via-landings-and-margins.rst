SRAM via landings, the overflow figure and the top's setup margins
==================================================================

The second full sign-off of the top (*Gate-level start-up, the top's drop analysis and the second top sign-off*) left DRC failing on 4,335 markers of rule M4.W.3 inside the slices' SRAMs, and both levels with global-route overflow. This record covers the fix of the first, a fault in how the flow read the second, the top's timing after the slice was rebuilt, and the sign-off runs that followed.

SRAM via landings (commit 19d5b92)
----------------------------------

The SRAM's supply pins are M4 bars 96 nm tall across the macro. The slice grid joins its M5 straps to them with the kit's M4 to M5 via rule, and the grid generator filled each crossing with two cuts and a landing as tall as the bar (via ``via4_5_216_96_2_1_250_58``, 216 x 96 nm on M4). The SRAM has no layout, so in the GDS each landing is all the M4 there, and 96 nm is an even multiple of M4's 24 nm minimum width, which the deck forbids:

.. code-block:: text

   M4.W.3 : M4 vertical width may not be an even integer multiple of its minimum width

The grid generator gave the same 96 nm landing when held to one cut row (one cut, 36 nm of enclosure). ``flow/cce_slice/pdn.tcl`` now replaces each via whose M4 landing is an even multiple of the minimum width, after the grid is built, by one cut with no enclosure: a 216 x 24 nm landing inside the bar, the same geometry as the core grid's own M4 to M5 via. It replaced 3,168 vias, and the step fails if it finds none. The slice's streamed GDS (``build/cce_slice/final.gds``) was read with KLayout: its two M4 to M5 via cells both hold only 216 x 24 nm of M4, and the 96 nm cell is gone.

The slice was rebuilt from its floorplan (run route-4). Its placement and routing changed with the grid (52,029 cells against 52,638, 67.7% of the core routed against 68.2%), and the flow's timing is setup +16.3 ps at SS and hold +14.0 ps at FF.

The overflow figure (commit 2d31618)
------------------------------------

The route stage took the last ``Overflow:`` line of the global router's log as the overflow left. A round that removes the last overflow prints no such line, so the stage kept the figure of the round before. In the rebuilt slice the log read:

.. code-block:: text

   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 3/50
   ...
   Total          2010539        579664           28.83%             0 /  0 /  0

The router's final table shows no overflow. The stage now reads the log in order, counts the table's total as a figure too, and fails if it finds none. The parser was run on the saved logs: the slice's first route gives 0, the top's first route of route-3 gives 64 and its incremental reroute 55, and an empty log gives no figure. The slice's pending row for overflow (1 track in route-3, the same fault) was removed, and the flow gate passes without it.

The top's timing after the slice rebuild
----------------------------------------

The top read the new slice views and was rebuilt from its floorplan with the flow of commit 2d31618. It ended at -1.46 ps of setup (``u_ingress.u_crossbar.lane_data[1002]``) in the flow's final timing, with 53 tracks of overflow. Setup repair on the global routes had stopped at -9.7 ps, on the group-read address to slice 3, with the repair's note that further steps gained less than they cost and that 556% of the cells' area was free. Repair on the extracted routes undid both its rounds, which reached -14.9 ps.

Trial copies of the flow, each built from the same slice, tried the following. Figures are the flow's own, after the repair on the extracted routes and before the SLVT share is brought under its cap.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ps)
     - Hold (ps)
     - Overflow
   * - base
     - commit 2d31618
     - -1.46
     - +6.07
     - 53
   * - spine-a
     - a placement blockage of 35% density over the spine from x = 212 to 300 um
     - placement stopped: the taps under the blockage fail the placement check (DPL-0033)
     -
     -
   * - mouth
     - the channel-mouth blockages reach 4 um into the spine, and a 6 um strip of the west column beside the lane pins of slices 0 and 4 is kept free too
     - -28.5
     - +6.8
     - 85
   * - x1
     - the repairs may spend up to 10% of area for 1% of the period
     - +3.7 (repair rounds undone)
     - +6.8
     - 72
   * - x2
     - x1, and repair on the extracted routes aims for 8 ps
     - +8.5
     - +6.8
     - 72
   * - x3
     - x1, and repair on the extracted routes aims for 15 ps
     - +18.3
     - +6.8
     - 72
   * - x4
     - x3, and repair on the global routes aims for 10 ps
     - +21.3
     - +5.8
     - 63

The margins are there because the sign-off command extracts its own parasitics: in route-3 the flow read +8.7 ps and the sign-off command +2.0 ps (signoff-top-2). Trial x4's settings went into commits 55739f7 and c5b44e2. Run route-4 built both levels from the committed files at c5b44e2 (``make final-checks gds-top eq-final views``, 4 threads). Its top has the placement and clock tree of trial x4, byte for byte, and its routing differs in the repair rounds on the extracted routes; a second build of the same files in another folder gave the same routed DEF.

Route-4
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup WNS at SS, flow's final timing
     - 0 (+16.3 ps)
     - 0 (+19.4 ps)
   * - Hold at FF
     - +14.0 ps
     - +5.7 ps
   * - Flat timing, func SS setup / hold, FF setup / hold (ps)
     - -
     - +16.33 / +20.68, +163.66 / +5.71
   * - Flat timing, shift SS setup / hold, FF setup / hold (ps)
     - -
     - +599.13 / +20.68, +686.25 / +5.71
   * - Global route overflow
     - 0
     - 63 tracks
   * - Router violations
     - 0
     - 0
   * - Cells, SLVT share
     - 52,029, 2.65%
     - 134,388, 24.50%
   * - Utilization of the core
     - 67.7%
     - 62.8% (slices counted as macros)

The flow gate (``make gate``) and flat timing (``make flat-timing``) pass on route-4, with the top's overflow as the only pending item.

The top's overflow
------------------

The first global route of trial x4, which has route-4's placement and clock tree, left 74 tracks over the adjusted capacity on 62 gcell edges, every one of them horizontal and 1 to 5 tracks over. 47 of them lie in two gcell columns: x = 59.3 um, just west of slices 0 and 4, and x = 367.1 um, at the mouth of the channel between slices 5 and 6. Both are in the 10 um of the spine next to its edges, where the lanes turn from the spine towards the lane pins at the south end of the slices' west edges. The rest lie in the spine from x = 220 to 280 um. In the two columns, the gcell rows that hold the top's M6 supply straps (0.288 um of VDD and of VSS every 5.4 um) offer 12 to 15 tracks an edge, against up to 29 in the rows between. The incremental reroute after repair left 63. Detailed routing leaves no violation, and the router reported free tracks at every such edge.

One more trial copy, m6, had the settings of route-4 with the top's M6 straps every 10.8 um instead of 5.4 um, to give those rows their M6 tracks back. Its first global route left 47 tracks over and its reroute 56, with setup +22.6 ps and hold +6.8 ps after repair on the extracted routes. That is less overflow but not none, it would raise the top's drop, and its layout would need the whole top sign-off again, so it was not taken. The trial mouth above, which kept cells off the turning corners, left more overflow (85). The row stays in ``signoff/pending``.

Pictures
--------

``runs/pictures/route-4-top.png``, ``route-4-top-small.png`` and ``route-4-slice.png`` were drawn from the final DEFs of route-4 by ``scripts/picture.tcl`` (``STAGE=final``, widths 1400, 700 and 700).

Sign-off of the slice (signoff-slice-4)
---------------------------------------

The slice's layout of route-4 (the same DEF from commit 19d5b92 on) went through the sign-off command in full, with ``--record``. It passed every check:

.. code-block:: text

   SIGNOFF PASS cce_slice: 27 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup at SS, func / shift
     - +11.4 ps / +4,245 ps
   * - Hold at FF
     - +13.3 ps
   * - Static drop, VDD / VSS
     - 0.316% / 0.327%
   * - Power at the workload's activity (SRAMs at 2 mW each on top of their Liberty power)
     - 127.59 mW
   * - DRC
     - clean on 39 of 195 windows beyond the stock blocks' rule classes, and no M4.W.3
   * - Coverage, lines / branches
     - 99.30% / 98.08%
   * - Mutants, all / control
     - 90% (27 of 30) / 90% (18 of 20)

The surviving slice mutants are 4 (an ``alpha_timer`` bit in ``cce_bank_merge``), 22 (bit 27 of the W1 bypass in ``cce_bank``), 28 (the scan interlock compare in ``cce_bank``), 91 (``cce_group_read``) and 97 (the reset term of a clock gate's enable in ``cce_ingress_fifo``). Both bars are met, and these stand as listed weaknesses of the testbench.
