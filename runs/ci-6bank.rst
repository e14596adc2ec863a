CI on a clean clone
===================

Run ci-6bank ran ``.ci/run`` on a clean clone of commit ba92eb8 with an empty HOME and nothing but PATH in the environment. It took 21 minutes on this machine (87 minutes of CPU) and stopped at the flow gate, because the top met timing at placement while signoff/pending still listed its setup miss from run place-6bank, which was placed with 8 threads. Every other step passed.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 648 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_records_per_cycle=15.978 bench_fast_decrease_cycles=15
   gate: cce_slice reached final: wns 0.00 ps, tns 0.00 ps, worst hold 10.91 ps
   gate: cce_slice router violations 0
   gate: cce_top reached place: wns 0.00 ps, tns 0.00 ps, worst hold 8.93 ps
     FAIL     cce_top_setup: listed in signoff/pending, but nothing fails

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Testbench and mutants at the top (lock, design, bench, mutants, goals)
     - 13.0 min
   * - Testbench at the slice (lock, design, bench)
     - 2.2 min
   * - Synthesis, placement, slice routing and views, top placement
     - 3.0 min
   * - Equivalence of both netlists
     - 0.5 min
   * - Early sign-off of both placed databases
     - 4.4 min

The mutant draw caught 29 of 30 over all modules and 14 of 20 in control logic, which is exactly the bar of 14. The survivors and the tests written against them are in the record Testbench and mutants. The row was removed, and the four-state reset run and the scan shift run were added to CI after this run.
