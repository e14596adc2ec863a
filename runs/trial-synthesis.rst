Trial synthesis and the bank count
==================================

The first complete RTL, at ``BANKS_PER_SLICE`` = 4, was synthesized at both levels with the project's synthesis settings (SS, LVT with SLVT where timing needs it, registers kept, clock gates inferred) at 769 ps. Both netlists were proved equal to the RTL. The tool log excerpts are in the tool folder's trial synthesis page (see ``tools/``).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Cells
     - Flops
     - Clock gates
     - SLVT share
     - Estimated slack
   * - synth-4bank (commit fe43573)
     - ``cce_slice``
     - 25,720
     - 7,505
     - 178
     - 2.3%
     - +3 ps
   * - synth-4bank (commit fe43573)
     - ``cce_top``
     - 52,967
     - 10,933
     - 475
     - 1.3%
     - +1 ps
   * - bank alone (commit 3b435d7)
     - ``cce_bank``
     - 6,657
     - 1,745
     - 24
     - 0%
     - +1 ps

The plan expects about 37,000 cells a slice. A slice is four banks and about 2,300 cells of its own (configuration copy, rate arbiter, group-read latch), so each further bank adds about 6,650 cells.

.. list-table:: Slice cells by bank count (from the counts above)
   :header-rows: 1

   * - ``BANKS_PER_SLICE``
     - Slice cells
     - Distance from 37,000
   * - 4
     - 25,720 (synthesized)
     - -11,280
   * - 5
     - about 32,400
     - about -4,600
   * - 6
     - about 39,000
     - about +2,000

``BANKS_PER_SLICE`` was therefore set to 6, the nearest to the plan's slice size within the accepted range of 2 to 6. The engine then holds 48 banks, 6,144 flow groups and 96 SRAMs, the crossbar carries 96 lanes, and the hash widens to a 24-bit CRC so that the bank number can be taken as (8 hash bits x 6) >> 8. Synthesis of the six-bank RTL (run synth-6bank, commit 9220be0, same settings) confirmed the choice:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SRAMs or slices
     - SLVT share
     - Estimated slack at 769 ps
     - Equivalence
   * - ``cce_slice``
     - 37,821
     - 10,968
     - 246
     - 12 SRAMs
     - 2.0%
     - met, 1 ps to spare
     - proved
   * - ``cce_top``
     - 76,349
     - 13,239
     - 475
     - 8 slices
     - 0.9%
     - met, 0 ps to spare
     - proved

The slice is 2% above the plan's 37,000. The top's own cells are 9% above its planned 70,000 and well inside the 1.5 times that a synthesized netlist may hold, because the crossbar, the allocator, the windows and the lane and spine registers all grew with the 96 lanes. The estimated slack is the synthesis tool's estimate of the layout at a synthesis derate of 1.10, so near-zero figures mean that synthesis traded the rest for area, not that the paths are marginal. The plain timing report of the same netlists, with ideal clocks and no layout buffering, shows -75.6 ps (slice, a lane input into the FIFO through an unbuffered net of 31 loads) and -174.1 ps (top).
