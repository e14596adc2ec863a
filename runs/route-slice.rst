Slice clock tree and routing
============================

Run route-slice took the six-bank slice from placement through clock tree, routing, fill, GDS and views (``make THREADS=8 views-slice gds-slice`` on a clean clone of commit 507728c), and then ran the sign-off command's layout and timing subset on the result (``--only slack,electrical,clocks,placement,routing,antenna,macros,grid``). It ended SIGNOFF PARTIAL with every selected check passing. DRC, LVS, power, IR drop, equivalence and the other checks were not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - Setup at SS, func
     - +27.4 ps
     - +16.2 ps
   * - Hold at FF, func and shift
     - +10.9 ps
     - +7.0 ps (a ``cfg_data`` input)
   * - Router violations
     - 0
     - 0
   * - Cells (no fill or taps), SLVT
     - 51,005, 3.9%
     -
   * - Utilization
     - 67.1%
     - 67.1%
   * - Clock skew
     - 72.7 ps SS, 45.8 ps FF
     - 41.8 ps, port skew 23.3 ps, clock slew 28.8 ps
   * - Mean clock arrival
     -
     - 213.0 ps SS, 157.7 ps TT, 126.3 ps FF

Global route found no overflow against the real tracks. Wire length was 337,087 um with 530,377 vias.

The first detailed route stalled at 581 violations, all on M4 along the pin edges of the SRAMs of banks 0 and 5, where an M5 track runs through the 24 nm pin column and its via landings reached the macro's M4 supply bars 48 nm inside the edge. A 0.1 um M5 blockage along every SRAM pin edge during routing, removed afterwards, took the count to 0, and the checker found none after the blockage was removed. The lasting fix is to place the SRAMs so that no M5 track falls inside a pin column.

The SRAM clock pins are taken off the tree before it is built and hung on an early branch of their own, one BUFx12 a bank. Their clock then arrives at 175 to 207 ps at SS against 170 to 243 ps at the flops, so they sit at the early end of the flops' spread but not the 40 ps early that the plan hoped for. About 250 hold buffers on the SRAM inputs make up the rest, and the SRAM input hold at FF ends at +15.6 ps. Of the 9,300 hold buffers in all, about 5,000 sit on scan inputs, where each flop is fed straight from its neighbour in the chain, which is most of the growth from 41,154 placed cells to 51,005.

.. list-table:: Slice insertion delay from its timing views (20 ps input slew)
   :header-rows: 1

   * - Corner
     - Shortest
     - Longest
   * - SS
     - 179.1 ps
     - 231.3 ps
   * - TT
     - 134.0 ps
     - 174.2 ps
   * - FF
     - 107.9 ps
     - 141.3 ps
