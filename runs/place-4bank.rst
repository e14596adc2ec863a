First placement at four banks
=============================

Run place-4bank placed both levels of the four-bank netlist (commit fe43573 for the RTL, the flow of commit 89a8132) at SS with the SDC's derates and uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Placed cells
     - SLVT
     - WNS / TNS (ps)
     - Worst hold (ps)
   * - ``cce_slice``
     - 115.02 x 101.52
     - 62.1%
     - 27,941
     - 4.9%
     - 0 / 0 (worst endpoint +51.4)
     - +10.4
   * - ``cce_top``
     - 586.06 x 295.11
     - 61.1%
     - 78,876
     - 16.4%
     - -34.85 / -251.75
     - +9.9

Twelve of the fourteen failing endpoints at the top were functional-mode paths into ``scan_out`` ports, which carry the 50% output budget of every other port. The stitcher had ended each chain on the flop that closed its Hilbert order, far from the chain's pin on the south edge. The other two were a window register (-1.8 ps) and ``mark_ready`` (-1.4 ps).

The six-bank flow ends and starts each chain on flops near its pins and moves the top's own scan pins below their flops after the first placement. In run place-6bank the worst ``scan_out`` path had +38.5 ps.

The placer's routing estimate reached 1.11 of capacity in the hottest 5% of horizontal bins, at the crossbar end of the spine. Nothing was routed.
