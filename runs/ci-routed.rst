CI with both levels routed
==========================

Runs ci-5, ci-6 and ci-7 ran ``.ci/run`` on clean clones of main beside nothing but the installed tools, with an empty HOME and only PATH in the environment, on this machine. ``make ci`` now routes both levels at full size.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time (wall, CPU)
   * - ci-5
     - 89ed104
     - failed at the early sign-off of the top
     - 24.7 min, 96 min
   * - ci-6
     - 6d2e7e1
     - passed
     - 37.9 min, 131 min
   * - ci-7
     - eb6f829
     - passed
     - 36.0 min, 125 min

Ci-5 stopped at ``early-top``:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 157 s
           fail reasons: 3 of 9 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_max_delay at constraints/cce_top.sdc:59, set_max_delay at constraints/cce_top.sdc:60, set_false_path at constraints/cce_top.sdc:61

The reset pins' exceptions had their reason above a helper proc and the pins' budgets. Commit dbb283f puts it right above them, and ci-6 passed. Ci-7 checked the scan-port constraint fix of commit eb6f829, which rebuilt the top from synthesis to the same routed netlist, byte for byte, as run route-3.

Figures of ci-7: the testbench's workload run 15.978 records a cycle and the latency run 15 cycles, coverage 99.02% of lines and 97.93% of branches, mutants 29 of 30 and 15 of 20 (control), setup and hold met at both levels in the flow's timing (top +8.73 ps and +7.16 ps), flat timing passes in both modes at SS and FF (func: +8.73 ps setup at SS, +7.16 ps hold at FF), and the flow gate passes with the two overflow rows of ``signoff/pending``. Both routed netlists are proved equal to the RTL.
