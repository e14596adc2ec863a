Mark ports stopped by forced scan steps, and the layouts after the fix
======================================================================

This record covers an RTL change after layout: the bank's issue rule 4, the testbench phases that catch its fault, and the new synthesis, layout, timing ECO and sign-off of both levels that followed.

The fault
---------

With ``RATE_PERIOD`` at 0 every scan visit ends a decrease period and queues an update. At ``scan_interval`` 3 the six banks of a slice make 1.5 updates a cycle, and the slice's stream carries one. The update queues fill and rule 3 holds issue. Steps keep falling due while issue is held, so two or three stay due and every step is forced. Under the old rule 4 a forced step always took the slot from the head mark, so every slot that rule 3 let through went to the scan and no mark issued again. The FIFOs, the credits and the windows filled and every ``mark_ready`` stayed 0. At 0.05 records a port and cycle the engine took about 640 records and then none. The same happened at ``scan_interval`` 4 and 5, and in the first round of visits after a core reset at 3 and 4, because both timers start at 0.

The fix (commit c9f0872) adds two registers to the bank. ``marks_owed`` is loaded with max(``scan_interval``, 1) at each scan step and counts the marks issued after it, and ``marks_paid`` says that it has reached 0. A forced step takes the slot from a waiting mark only while ``marks_paid`` is 1. While the bank issues in every cycle the scan keeps its rate as before. When the updates outnumber the stream, the scan slows and the marks keep at least ``scan_interval``/(``scan_interval`` + 1) of the contested slots. Both registers come from flops, so the issue path gains one AND input.

Tests
-----

The testbench phases were written from the specification's rule by an engineer who did not write the bank. The ``scan`` run offers 0.05 records a port and cycle from a core reset through the first round at ``scan_interval`` 4, and at ``scan_interval`` 3 with both periods 0 after two rounds. Every record must be taken within 200 cycles and every fast decrease must leave within 200 cycles of its mark. The bound comes from a full FIFO of 16 draining at three slots in four of one admitted slot in six cycles (128 cycles), plus seven queued updates and the 14 cycles of an idle engine.

.. list-table::
   :header-rows: 1

   * - Phase
     - Bank before the fix
     - Bank after the fix
   * - First round, ``scan_interval`` 4, light load
     - fails: ``fast decrease 504 cycles after its mark, limit 200`` (376 of 904 over the limit, worst 711)
     - 974 records taken of 974, longest wait 1 cycle, fast decrease at most 66 cycles
   * - ``scan_interval`` 3, both periods 0, light load
     - fails: ``the record offered on port 5 at cycle 23572 is not taken after 200 cycles``
     - 2,421 records taken of 2,421, longest wait 1 cycle, fast decrease at most 69 cycles
   * - Full load, ``RATE_PERIOD`` 0, ``scan_interval`` 7 (``window`` run)
     - no figure: the tracker fails as held marks age out
     - 15.981 records a cycle (15.974 to 15.982 over seeds 1 to 7)
   * - Full load, ``RATE_PERIOD`` 0, ``scan_interval`` 3 (``scan`` run)
     - not run
     - 15.794 records a cycle (15.69 to 15.85 over seeds 1 to 7)

The figures are from the testbench at commit c9f0872 in Verilator, seed 1 unless given. The throughput is taken over 2,048 cycles from 4,096 cycles after the load starts, since the onset's fast decreases take up to about 3,000 cycles to clear at ``scan_interval`` 3. The workload run still gives 15.977. To follow these settings the tracker now allows visits that rule 3 makes late, follows the alpha timer when ``ALPHA_PERIOD`` differs from ``RATE_PERIOD``, and in the full-load phases at ``RATE_PERIOD`` 0 uses a 600-cycle window for the order of marks around a visit with up to 4,096 candidate states (768 seen). The ``scan`` run now takes about 14 s and the ``window`` run about 13 s.

Weaknesses of these tests, as found when they were written: the light-load port wait is mainly a stall check (1 cycle seen against 200), the first-round fault is caught only by the fast-decrease latency, the allowances for late visits are fixed rather than derived, the throughput figures have no bar, and at ``scan_interval`` 3 at full load the 600-cycle order window has less headroom (fast decreases up to 320 cycles).

A read of the changed rule with a cycle model of one bank found three weaker cases, which the design review table keeps as U2 to U4: marks that follow the scan pointer get a half of the slots, the scan can fall below its interval at ``scan_interval`` 0 to 2, and group reads cost scan slots in a full bank. None of them stops a mark port, and none changed the RTL.

Layouts
-------

``make`` rebuilt both levels from an empty build folder (run route-6, 4 threads). The slice synthesized to 38,355 cells (37,821 before) and routed at +13.99 ps setup and +14.04 ps hold. The top's own netlist is unchanged, but it reads the new slice's timing views, and its layout ended at -5.82 ps with 6 failing endpoints in the allocator loop and one crossbar scan input:

.. code-block:: text

   u_ingress.g_port[12].u_window.grant_lane[1]$_DFF_P_/D   1247.23  1253.06   -5.82 (VIOLATED)
   u_ingress.g_port[7].u_window.grant_lane[5]$_DFF_P_/D    1246.67  1251.47   -4.80 (VIOLATED)
   u_ingress.lane_data[1958]$_DFF_P_/SI                    1234.02  1237.57   -3.55 (VIOLATED)

After detailed routing the top stood at -6.1 ps with 226 pins near their limits. Both rounds of the route stage's repair on extracted routes mended those pins, ended at -17.6 and -15.4 ps and were taken back. Two changes to the route stage did not move it: a hold margin of -0.01 ps in the routed repair (no hold end was below the 5 ps margin, so nothing changed) and the routed repair with the logic kept (rounds at -15.4 and -15.4 ps, taken back). Both were reverted. The timing ECO's repair run on the finished top at 769 ps (probe close-1) kept both rounds, -5.84 to -5.53 to +23.94 ps, so the top's finish stage now runs that repair before the fill (commit d1519d8).

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Slice
     - Top, route-5
     - Top, route-6
   * - Setup at SS, 769 ps
     - +13.99 ps
     - +15.9 ps
     - +23.95 ps
   * - Hold at FF
     - +14.04 ps
     - +5.2 ps
     - +5.63 ps
   * - Closing repair
     - none
     - none
     - 1.07% of the instances (probe close-1)
   * - Global route overflow
     - 0
     - 80 tracks
     - 60 tracks
   * - Cells routed
     - 52,840 (52,029 before)
     - 134,389
     - 125,982
   * - Utilization placed / routed
     - 62.5% / 68.1%
     - 62.8%
     - 62.5%
   * - SLVT share
     - 5.4%
     - 24.5%
     - 24.5%

Flat timing of the top with the eight slices inside (run flat-3, commit d1519d8) gives +23.95 ps setup at SS and +5.63 ps hold at FF in the functional mode, and +615.13 ps setup in shift. Both routed netlists are proved equal to the RTL, and the routed-level checks and the flow gate pass with only the overflow row pending.

The timing ECO round at 740 ps then ran on the new databases unchanged (run eco-3, *ECO round 1*): the slice from -0.24 to +10.75 ps with 24 instances changed (0.05%), the top from -5.05 to +6.82 ps with 1,089 changed (0.86%). Flat timing of the raised top gives +6.15 ps setup and +5.59 ps hold. The ECO's testbench patch was regenerated to apply to the changed tracker, with the same change.

Sign-off and CI
---------------

Run signoff-slice-7 (commit d1519d8, 6 jobs) was stopped by hand after 41 minutes. Every check that had reported passed, but coverage failed:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 2078 s
           error run: run test=held_rate of cce_tb does not pass: BENCH FAIL: [5515] held_rate: bench: group 0e54 has more than 256 possible states, after: [4911] held_rate: streams released

CI on the same commit failed the same way in the top's coverage check. The coverage build starts from four-state values, and in it the ``held_rate`` run gathered more states of one group than the tracker kept. The run now allows 4,096, as the full-load phases do (commit 408f074), and the coverage build then passed all twelve runs. The first run of the raised slice's sign-off, started beside it on the old testbench copy, was stopped with it.

Run signoff-slice-8 (commit 408f074, 6 jobs, ``--record``) gave SIGNOFF PASS on the slice at 1.30 GHz:

.. code-block:: text

   slack setup/func/SS 0.009912 ns (at least 0), scan_in[11] to u_bank_5.u_fifo.g_entry[6].entry_data[15]$_DFF_P_/SI
   ir drop/VDD 0.36143 % (at most 1), 2.53 mV at sram_clock_buffer_5 (135.972, 117.45)
   power total 127.4 mW on the run test=workload, mode func, corner TT
   coverage lines 99.315 % (at least 90), 435 of 438 covered
   coverage branches 97.664 % (at least 90), 209 of 214 covered
   mutants control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS

Run signoff-slice-eco-5 (commit 408f074, 4 jobs, ``--record``) gave SIGNOFF PASS on the raised slice at 1.35 GHz, with the testbench patch under ``eco/``, in 80 minutes beside signoff-slice-8 and CI:

.. code-block:: text

   slack setup/func/SS 0.006997 ns (at least 0), scan_in[11] to u_bank_5.u_fifo.g_entry[6].entry_data[15]$_DFF_P_/SI
   figures: period_ns=0.74 setup_slack_ns=0.006997 hold_slack_ns=0.013254 power_mw=131.4 ir_drop_pct=0.376
   SIGNOFF PASS cce_slice_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Both slice runs drew the same mutants and left 22, 90, 91, 96 and 99. Mutants 90 and 99 reset ``marks_paid`` to 0 in one bank, which holds the first forced step after a reset until the bank takes a scan step in an idle slot. No run of the testbench tells them apart, so the slice's control score fell from 90% to 80%. In the top's draw (run ci-13) mutants 94 and 101 survive, and 94 changes the reset value of ``marks_owed``, which is never read before a scan step loads it. These are judged by reading, not proved.

Run ci-13 (commit 408f074, a clean clone with an empty HOME) passed every CI check in 57 minutes, beside the two slice sign-off runs. Its flow gave the same figures as route-6 and eco-3. The top's sign-off command figures came from ``--only slack,electrical`` runs, which are no verdict (see the runs table). The top's full sign-off at 1.30 GHz and at 1.35 GHz has not been run on this RTL.

Run top-slack-2 (commit 408f074, 2 jobs) ran only the sign-off command's slack and electrical checks on the top at 1.30 GHz, so it ended in SIGNOFF PARTIAL. Both passed, with setup 9.8 ps below the flow's own figure and hold 2.4 ps below it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3466 s
   PASS  slack        36 of 36 items passed, 3467 s
   setup/func/SS 0.014133 ns (at least 0), u_ingress.g_rate[0].u_output.in_ready$_DFF_P_/QN to u_ingress.g_rate[0].u_strip.skid_data[29]$_DFFE_PP_/D
   hold/func/FF 0.003185 ns (at least 0), u_ingress.u_crossbar.lane_data[1543]$_DFF_P_/QN to u_ingress.lane_data[1543]$_DFF_P_/D

Run top-eco-slack-2 (commit 408f074, 3 jobs) ran the same two checks on the raised top at 1.35 GHz. Electrical passed, and setup failed on two ends by 1.43 ps in all:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 3282 s
           fail setup/func/SS: -0.001058 ns (at least 0), u_ingress.lane_valid[85]$_DFF_P_/QN to u_slice_7/mark_valid[1]; 2 of 30440 endpoints miss, by 0.001427 ns in all
   figures: period_ns=0.74 setup_slack_ns=-0.001058 hold_slack_ns=0.00313

The flow's final timing puts the same end at +6.78 ps, so the command reads it 7.9 ps worse. A trial round with the round's setup margin raised from 10 to 20 ps (outside the committed flow) changed 2,175 instances (1.73%) and left that end at +6.78 ps. The path is a lane register's wire to the far slice's pin, which sizing and Vt swaps barely move. The trial was reverted, and the miss stands in ``signoff/pending``. A cure has to shorten or rebuffer that wire, and has not been tried.
