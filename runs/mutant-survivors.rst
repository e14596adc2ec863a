Tests for the surviving mutants
===============================

The sign-off mutant checks of signoff-slice-4 and ci-9 left eleven survivors, five in the slice's draw and six in the top's. Both bars were met, but each survivor was answered with a sharper testbench check or a reason why no test at the ports can see it. Only the testbench changed (``tb/cce_tb.sv`` and ``tb/cce_tb_tracker.sv``, commits 9ea058a to 8a25aaa).

Changes
-------

- The tracker fails a scan update that leaves less than six cycles after a fast decrease of its group with the idle latency of 14. The bank's interlock holds the scan step while the mark is in R to W, so the gap can't be shorter. The ``collide`` run gains a phase of mark pairs in every bank, aimed one or two scan steps ahead of a visit that sends an update.
- Runs that hold the timers off use a period with one bit set instead of 0x7FFF, so a timer compare that ignores that bit fires an early event.
- In ``core_reset``, RATE_HAI reaches the core before the first core reset, SCAN is still on its way when it comes, and the other registers are written during the reset. Only a full pass brings RATE_HAI back, so a core that marks the wrong register as written never asks for it.
- After each initial round, the first scan updates of all slices must leave within 16 cycles of each other, since every slice takes the configuration from one broadcast.
- The ``window`` run stays at the reset periods: with a period of 0x400 its traffic moved by about 100 cycles and top mutant 107, which it caught before, survived.

Results (run mutants-5)
-----------------------

Run mutants-5 is the sign-off command's bench, coverage and mutant checks (``--only``) at both levels on this testbench. The RTL, the draw of mutants and the figures (15.976 records a cycle, 15 cycles of fast decrease) are as before. The 12 bench runs take 24.6 s together, against 23.1 s before.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - slice 4
     - an ``alpha_timer`` bit in ``cce_bank_merge``
     - ``workload``: fast decrease mismatch
   * - slice 28, top 94 and 101
     - the scan interlock compare in ``cce_bank`` stuck at 0
     - ``collide``: a scan update 3 or 4 cycles behind its fast decrease
   * - top 15
     - a register index of the configuration receiver
     - ``core_reset``: marks are never accepted after the configuration arrives
   * - top 104
     - ``write_valid`` of one slice's configuration inverted
     - ``core_reset``: the slices' first scan updates leave over 792 cycles apart

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines / branches
     - Mutants, all / control
   * - Top
     - 16 of 16 pass
     - 99.04% / 98.00%
     - 100% (30 of 30) / 90% (18 of 20)
   * - Slice
     - 15 of 15 pass
     - 99.30% / 98.08%
     - 96.7% (29 of 30) / 90% (18 of 20)

Survivors that the ports can't show
-----------------------------------

These were judged by reading the RTL, and no proof was run:

- Slice 22 (bit 27 of the W1 bypass in ``cce_bank``, bit 7 of word A's target). Only a mark takes the W1 bypass, since scan steps and group reads wait while their group is in R to W. A mark uses word A only for a fast decrease, which overwrites the target with the current rate, and every later bypass checks a write enable first.
- Slice 91 (``latch_valid`` no longer cleared on a miss in ``cce_group_read``). The latch is read only when no request is busy, and a miss stays busy until the bank answers, which sets the latch again.
- Top 99 (busy ignored for ``dbg_valid`` in ``cce_group_read``). The top sends one request and waits for that slice's answer before the next, and the slice clears busy on the edge it answers, so no request arrives while it is busy.
- Slice 97 and top 109 (the reset term of an entry's clock-gate enable in ``cce_ingress_fifo``). The term only loads an entry while reset is low. After reset the pointers and count restart, every entry is written before it is read, and an empty FIFO loads its head from the lanes.

Not run on this testbench
-------------------------

The full sign-off runs signoff-slice-4 and signoff-top-6 ran the testbench of commit ba4c2d2, before these changes. On the new testbench, gatesim passed 24 of 24 runs at both levels (runs gatesim-slice-5 and gatesim-top-5), on the layouts of route-4 and route-5. CI has not been run on it here.
