Testbench and mutants
=====================

The top-level testbench has eleven runs, each with its own watchdog: workload, latency, collide, core_reset, apb_reset, held_rate, group_read, dither, scan, hot_group and apb. It is written from the interface page by an engineer who did not write the RTL, and checks every rate update and every APB read against the reference model. Where the page leaves an order free (which mark of a group is merged first, whether a mark lands before or after a scan visit), a tracker keeps every state the group can have and each update must fit one of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Run, commit
   * - ``bench_records_per_cycle`` (goal at least 15.84)
     - 15.978 over 1,600 steady cycles after the onset
     - ci-6bank, ba92eb8
   * - ``bench_fast_decrease_cycles`` (goal at most 16)
     - 15 (384 marks at 14, 48 at 15 with a scan visit of their group in the way)
     - ci-6bank, ba92eb8
   * - Loaded fast-decrease latency at the onset
     - 170 cycles at most, 39.4 on average
     - ci-6bank, ba92eb8
   * - Line and branch coverage
     - 99.0% and 97.9%
     - testbench of commit 6096bdd
   * - Run time of all eleven runs
     - 17 to 22 s on an idle machine, 30.7 s with four runs side by side (commit 8bba6a7)
     -

The mutant check drew 50 mutants and caught 29 of the 30 over all modules (bar 26) and 14 of the 20 in control logic (bar 14). Seven survived. Commit 8bba6a7 added two phases aimed at three of them, and the score did not move.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why it survives
   * - 94, 101
     - In one bank of slice 3 (and of slice 2), the compare that holds a scan step behind an operation of its group in one pipeline stage is stuck at 0.
     - Not caught. The sweep of commit 8bba6a7 aims marks at every distance from 10 cycles before to 10 after a group's visit in every bank, with every visit sending an update, and all updates were right. The replay showed that single marks at light load never leave an operation in the mutated stage while a visit is held. A sweep under part load, where scan steps wait behind marks, or with a group read as the earlier operation, has not been tried.
   * - 107
     - In port 15's window, the bookkeeping of which entries share a bank goes wrong after one kind of compaction.
     - Not caught. The per-port order check (disjoint groups per port, a new queue value for every mark, 108 checked bursts from port 15) did not reach that compaction.
   * - 15
     - The written bit that a configuration arrival sets is swapped in pairs of registers.
     - Not visible at the ports. Every pass sends all ten registers, so cfg_lost still clears only when all ten have arrived since the reset.
   * - 99
     - The group-read latch starts a second bank read while one is open.
     - Not visible at the ports. The top sends a new group read to a slice only after the response to the last one.
   * - 104
     - A configuration write of register 0 with data 0 in the first cycle after a core reset.
     - Not visible at the ports. No bank starts or scans while cfg_lost is 1, and register 0 is sent again first in every pass.
   * - 109
     - One FIFO entry's clock gate is not forced on during reset.
     - Not visible at the ports. The entries it clocks have no reset and are always written before they are read.

The control score sits exactly at its bar, so one more survivor in a later draw fails CI. Mutants 94, 101 and 107 are real faults that the testbench does not reach yet, and they stay listed here until it does.

The testbench assumes that a mark is merged within about 1,000 cycles of its acceptance, so a design that holds marks far longer under back-pressure would give false failures, and one that holds them longer still would not be caught. The stage saturation at 31, the rule that a bank whose oldest update is a fast decrease leaves first, and the limit of three held due steps are not reached by any run.
