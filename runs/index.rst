Runs
====

Each run that decided something has a record on this page's list. Setup figures are at SS, 0.63 V, 100 C with 5% OCV and hold figures at FF. Placed rows use ideal clocks, and routed rows propagated clocks and extracted parasitics. Timing that rests on the SRAM's typical-only view is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um x um)
   * - synth-4bank
     - fe43573
     - slice / top
     - synthesis
     - +3 / +1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 25,720 / 52,967
     - n/a
   * - place-4bank
     - 89a8132
     - slice
     - placement
     - 0
     - 0
     - +10.4
     - not routed
     - not routed
     - 27,941
     - 115.02 x 101.52
   * - place-4bank
     - 89a8132
     - top
     - placement
     - -34.85
     - -251.75
     - +9.9
     - not routed
     - not routed
     - 78,876
     - 586.06 x 295.11
   * - synth-6bank
     - 9220be0
     - slice / top
     - synthesis
     - +1 / 0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 37,821 / 76,349
     - n/a
   * - place-6bank
     - 6a36af7
     - slice
     - placement
     - 0
     - 0
     - +8.3
     - not routed
     - not routed
     - 41,154
     - 145.75 x 118.80
   * - place-6bank
     - 6a36af7
     - top
     - placement
     - -3.4
     - -12.5
     - +7.7
     - not routed
     - not routed
     - 95,604
     - 708.91 x 353.70
   * - ci-6bank
     - ba92eb8
     - top (4 threads)
     - placement
     - 0 (worst endpoint +5.1)
     - 0
     - +8.9
     - not routed
     - not routed
     - 95,425
     - 708.91 x 353.70
   * - route-slice
     - 507728c
     - slice
     - routed, filled, GDS and views
     - +16.2 (sign-off)
     - 0
     - +7.0 (sign-off, FF)
     - none
     - 0
     - 51,005
     - 145.75 x 118.80
   * - signoff-slice-1
     - 8030337
     - slice
     - full sign-off run (FAIL, 19 passed)
     - +16.2 (sign-off)
     - 0
     - +7.0 (sign-off)
     - none
     - 0
     - 51,005
     - 145.75 x 118.80
   * - route-top-1
     - 1eb07b7
     - top
     - routed, filled, GDS
     - -370 (-52 off the reset inputs)
     - -4,650
     - +3.5 (FF)
     - 6,417 tracks over the adjusted capacity
     - 0
     - 128,388
     - 708.91 x 353.70

   * - route-1
     - 8c83511 and the flow changes listed in its record
     - top
     - routed, filled
     - -87.07
     - -30,825
     - -1.92
     - 2,970 tracks
     - 0
     - 128,155
     - 717.55 x 358.02
   * - route-2
     - 76307b5
     - slice / top
     - routed, filled
     - 0 (+14.7) / -10.01
     - 0 / -14.1
     - +14.0 / +6.4
     - 26 / 64 tracks
     - 0 / 0
     - 52,743 / 128,849
     - 147.91 x 120.96 / 717.55 x 358.02
   * - route-3
     - 7681889
     - slice / top
     - routed, filled, GDS and views
     - 0 (+16.5) / 0 (+8.7)
     - 0 / 0
     - +14.0 / +7.2
     - 1 / 55 tracks
     - 0 / 0
     - 52,638 / 131,639
     - 147.91 x 120.96 / 717.55 x 358.02

   * - ci-7
     - eb6f829
     - slice / top (4 threads, clean clone)
     - routed, filled, all CI checks pass
     - 0 (+16.5) / 0 (+8.7)
     - 0 / 0
     - +14.0 / +7.2
     - 1 / 55 tracks
     - 0 / 0
     - 52,638 / 131,639
     - 147.91 x 120.96 / 717.55 x 358.02
   * - signoff-slice-3
     - a6b2e6c
     - slice
     - full sign-off run (FAIL, 26 passed, gatesim failed)
     - +9.9 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 1 track
     - 0 router, 0 DRC
     - 52,638
     - 147.91 x 120.96
   * - signoff-top-1
     - dbb283f, eb6f829
     - top
     - full sign-off run, timing checks again on eb6f829
     - +2.0 (sign-off reports)
     - 0
     - +7.0 (sign-off reports)
     - 55 tracks
     - 0 router; DRC not finished
     - 131,639
     - 717.55 x 358.02
   * - gatesim-slice-4
     - f9b4c8e
     - slice
     - gatesim, rtl and design checks on the layout of route-3 (gatesim passes every test)
     - not run
     - not run
     - not run
     - 1 track
     - not run
     - 52,638
     - 147.91 x 120.96
   * - ci-8
     - 8603b58
     - slice / top (4 threads, clean clone)
     - routed, filled, all CI checks pass
     - 0 (+16.5) / 0 (+8.7)
     - 0 / 0
     - +14.0 / +7.2
     - 1 / 55 tracks
     - 0 / 0
     - 52,638 / 131,639
     - 147.91 x 120.96 / 717.55 x 358.02
   * - signoff-top-2
     - 8603b58
     - top
     - full sign-off run, not finished (DRC run alone fails M4.W.3, power and IR not reached)
     - +2.0 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 55 tracks
     - 0 router; 4,335 DRC markers
     - 131,639
     - 717.55 x 358.02
   * - signoff-top-ir
     - 8603b58
     - top
     - power and IR drop checks alone (both pass: 1,064.6 mW, drop 0.48% VDD, 0.52% VSS)
     - not run
     - not run
     - not run
     - 55 tracks
     - not run
     - 131,639
     - 717.55 x 358.02
   * - route-4
     - c5b44e2
     - slice / top
     - routed, filled, GDS and views (make final-checks gds-top eq-final views)
     - 0 (+16.3) / 0 (+19.4)
     - 0 / 0
     - +14.0 / +5.7
     - 0 / 63 tracks
     - 0 / 0
     - 52,029 / 134,388
     - 147.91 x 120.96 / 717.55 x 358.02
   * - signoff-slice-4
     - 19d5b92
     - slice
     - full sign-off run on the layout of route-4: SIGNOFF PASS, 27 checks pass
     - +11.4 (sign-off)
     - 0
     - +13.3 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 52,029
     - 147.91 x 120.96
   * - signoff-top-3
     - c5b44e2
     - top
     - full sign-off run, stopped by the machine running out of memory during DRC (every check before it passed; DRC failed only on a stale pending row)
     - not reached
     - not reached
     - not reached
     - 63 tracks
     - 0 router; DRC stopped
     - 134,388
     - 717.55 x 358.02
   * - signoff-top-4
     - 2bbf19b
     - top
     - full sign-off run, cut off by a restart of the machine after mutants
     - not reached
     - not reached
     - not reached
     - 63 tracks
     - not reached
     - 134,388
     - 717.55 x 358.02
   * - ci-9
     - 4b9080f
     - slice / top (4 threads, clean clone)
     - routed, filled, all CI checks pass in 52 minutes
     - 0 (+16.3) / 0 (+19.4)
     - 0 / 0
     - +14.0 / +5.7
     - 0 / 63 tracks
     - 0 / 0
     - 52,029 / 134,388
     - 147.91 x 120.96 / 717.55 x 358.02
   * - signoff-top-5
     - 4b9080f
     - top
     - full sign-off run on a rebuild of route-4, stopped after grid: electrical fails on the scan enable tree's slew (348 ps, limit 320), every other check reached passes
     - slack check passes
     - 0
     - +7.1 (sign-off, FF)
     - 63 tracks
     - 0 router, DRC passes
     - 134,388
     - 717.55 x 358.02
   * - route-5
     - f18fcbb
     - top
     - routed, filled, GDS, with the scan enable tree upsized (worst tree slew 278 ps)
     - 0 (+15.9)
     - 0
     - +5.2
     - 80 tracks
     - 0
     - 134,389
     - 717.55 x 358.02
   * - ci-10
     - ba4c2d2
     - slice / top (4 threads, clean clone)
     - routed, filled, all CI checks pass in 40 minutes
     - 0 (+16.3) / 0 (+15.9)
     - 0 / 0
     - +14.0 / +5.2
     - 0 / 80 tracks
     - 0 / 0
     - 52,029 / 134,389
     - 147.91 x 120.96 / 717.55 x 358.02
   * - mutants-5
     - 8a25aaa
     - slice / top
     - bench, coverage and mutant checks on the new testbench: all pass (top mutants 30 of 30 and 18 of 20)
     - not run
     - not run
     - not run
     - n/a
     - n/a
     - n/a
     - n/a
   * - gatesim-slice-5
     - 8a25aaa
     - slice
     - gatesim alone on the new testbench: 24 of 24 pass
     - not run
     - not run
     - not run
     - 0
     - not run
     - 52,029
     - 147.91 x 120.96
   * - signoff-top-6
     - ba4c2d2
     - top
     - full sign-off run on route-5 (8 jobs, --record): 22 checks pass, constraint audit not finished when recorded
     - +13.5 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 80 tracks
     - 0 router, DRC passes
     - 134,389
     - 717.55 x 358.02
   * - gatesim-top-5
     - 8a25aaa
     - top
     - gatesim alone on the new testbench: 24 of 24 pass
     - not run
     - not run
     - not run
     - 80 tracks
     - not run
     - 134,389
     - 717.55 x 358.02
   * - ci-11
     - e6c453f
     - slice / top (4 threads, clean clone)
     - routed, filled, all CI checks pass in 40 minutes
     - 0 (+16.3) / 0 (+15.9)
     - 0 / 0
     - +14.0 / +5.2
     - 0 / 80 tracks
     - 0 / 0
     - 52,029 / 134,389
     - 147.91 x 120.96 / 717.55 x 358.02
   * - signoff-top-7
     - e6c453f
     - top
     - full sign-off run on route-5 (8 jobs, --record): SIGNOFF FAIL, every judged check passes, and sdc, exceptions, clocks and constrained end in a time-out of the functional audit
     - +13.5 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 80 tracks
     - 0 router, DRC passes
     - 134,389
     - 717.55 x 358.02
   * - eco-1
     - 00440ad
     - slice / top at 740 ps
     - one timing ECO round on each routed level, refilled, GDS, slice views
     - 0 (+12.0) / 0 (+10.7)
     - 0 / 0
     - +14.0 / +5.2
     - not rerouted globally
     - 0 / 0
     - 52,029 / 134,391
     - 147.91 x 120.96 / 717.55 x 358.02
   * - flat-eco-1
     - 00440ad
     - top with the raised slices, 740 ps
     - flat timing in both modes at SS and FF
     - +10.12 (func SS)
     - 0
     - +5.18 (func FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-slice-eco-1
     - 00440ad
     - slice at 740 ps
     - full sign-off run (4 jobs, --record): SIGNOFF FAIL, 24 checks pass, bench, coverage, mutants and gatesim fail on the collide run at 740 ps
     - +8.2 (sign-off)
     - 0
     - +13.3 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 52,029
     - 147.91 x 120.96
   * - ci-12
     - 8ab5986
     - slice / top, with the ECO (4 threads, clean clone)
     - routed, filled, ECO rounds at 740 ps, all CI checks pass in 59 minutes beside a sign-off run
     - 0 (+16.3) / 0 (+15.9); ECO +12.0 / +10.7
     - 0 / 0
     - +14.0 / +5.2
     - 0 / 80 tracks
     - 0 / 0
     - 52,029 / 134,389
     - 147.91 x 120.96 / 717.55 x 358.02
   * - signoff-slice-5
     - 8ab5986
     - slice
     - full sign-off run on the layout of route-4 with the current testbench (6 jobs, --record): SIGNOFF PASS, 27 checks pass
     - +11.4 (sign-off)
     - 0
     - +13.3 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 52,029
     - 147.91 x 120.96
   * - signoff-top-8
     - 22856c8
     - top
     - full sign-off run on route-5 with patience 3 (8 jobs, --record), stopped at about 4 h 55 min: both audits finished, and sdc, exceptions, clocks and constrained passed all their own items and failed only on their stale pending rows; ir passed; routing, levels and goals had not reported
     - +13.5 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 80 tracks
     - 0 router, DRC passes
     - 134,389
     - 717.55 x 358.02
   * - eco-2
     - 22856c8
     - slice and top at 740 ps
     - the timing ECO round replayed after the build folder was rebuilt from the committed files; start figures from the round's own reports (slice -12.67 ps, top -13.10 ps), results as in eco-1
     - 0 (+12.0) / 0 (+10.7)
     - 0 / 0
     - +14.0 / +5.2
     - not rerouted globally
     - 0 / 0
     - 52,029 / 134,391
     - 147.91 x 120.96 / 717.55 x 358.02
   * - signoff-slice-6
     - 22856c8
     - slice
     - full sign-off run after the build folder was rebuilt from the committed files, same layout as route-4 (6 jobs, --record): SIGNOFF PASS, 27 checks pass
     - +11.4 (sign-off)
     - 0
     - +13.3 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 52,029
     - 147.91 x 120.96
   * - signoff-slice-eco-2
     - 01deb14
     - slice at 740 ps
     - full sign-off run with the testbench patch, stopped after bench: 15 of 16 items pass, collide included; the 16th is the stale pending row for collide
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 52,029
     - 147.91 x 120.96
   * - signoff-slice-eco-3
     - 955e10a
     - slice at 740 ps
     - full sign-off run (6 jobs, --record): SIGNOFF PASS, 28 checks pass
     - +8.2 (sign-off)
     - 0
     - +13.3 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 52,029
     - 147.91 x 120.96
   * - flat-2
     - 0289235
     - top with the slices, 769 ps and 740 ps
     - flat timing in both modes at SS and FF on the rebuilt build folder; figures as in ci-11 and flat-eco-1
     - +15.90 / +10.12 (func SS)
     - 0
     - +5.18 / +5.18 (func FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-eco-slack-1
     - 0289235
     - top at 740 ps
     - the sign-off command's slack and electrical checks alone (--only, 4 jobs): both pass; SIGNOFF PARTIAL, no verdict
     - +8.1 (sign-off)
     - 0
     - +6.0 (sign-off)
     - not judged
     - not judged
     - 134,391
     - 717.55 x 358.02
   * - signoff-top-9
     - 0289235
     - top
     - full sign-off run on route-5 with patience 3 (8 jobs, --record), 5 h 4 min: SIGNOFF PASS, 29 checks pass
     - +13.5 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 80 tracks
     - 0 router, DRC passes
     - 134,389
     - 717.55 x 358.02
   * - bench-scan-1
     - c9f0872
     - testbench
     - scan and window runs on the bank before and after the change to rule 4 (Verilator, seeds 1 to 7): the old bank stops every mark port at scan_interval 3 with both periods 0; the new one takes every record, 15.981 records a cycle at RATE_PERIOD 0 and 15.794 at scan_interval 3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-6
     - c9f0872
     - slice / top
     - rebuilt from an empty build folder after the change to rule 4, routed, filled, GDS; the top misses setup at 769 ps
     - +14.0 / -5.82
     - 0 / -16.5
     - +14.0 / +5.6
     - 0 / 60 tracks
     - 0 / 0
     - 52,840 / 125,802
     - 147.91 x 120.96 / 717.55 x 358.02
   * - close-1
     - c9f0872
     - top
     - probe: the timing ECO's repair at 769 ps on the finished top of route-6, outside the flow
     - +23.94
     - 0
     - +5.63
     - not rerouted globally
     - 0
     - 125,982
     - 717.55 x 358.02
   * - route-6
     - d1519d8
     - top
     - finish stage with the closing repair (1.07% of the instances), routed-level checks, gate and equivalence pass
     - +23.95
     - 0
     - +5.63
     - 60 tracks
     - 0
     - 125,982
     - 717.55 x 358.02
   * - flat-3
     - d1519d8
     - top with the slices, 769 ps and 740 ps
     - flat timing in both modes at SS and FF
     - +23.95 / +6.15 (func SS)
     - 0
     - +5.63 / +5.59 (func FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco-3
     - d1519d8
     - slice / top at 740 ps
     - the timing ECO round on the route-6 databases
     - +10.75 / +6.82
     - 0 / 0
     - +14.0 / +5.6
     - not rerouted globally
     - 0 / 0
     - 52,852 / 125,990 start
     - 147.91 x 120.96 / 717.55 x 358.02
   * - signoff-slice-7
     - d1519d8
     - slice
     - full sign-off run (6 jobs), stopped by hand after 41 minutes: every reported check passed, coverage failed on held_rate (more than 256 states of a group in the coverage build); the raised slice's run beside it (signoff-slice-eco-4) was stopped with it
     - passed (its report was overwritten by signoff-slice-8)
     - 0
     - passed
     - 0
     - 0 router
     - 52,840
     - 147.91 x 120.96
   * - signoff-slice-8
     - 408f074
     - slice
     - full sign-off run (6 jobs, --record): SIGNOFF PASS, 27 checks pass
     - +9.9 (sign-off)
     - 0
     - +13.3 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 52,840
     - 147.91 x 120.96
   * - signoff-slice-eco-5
     - 408f074
     - slice at 740 ps
     - full sign-off run with the testbench patch (4 jobs, --record): SIGNOFF PASS, 28 checks pass
     - +7.0 (sign-off)
     - 0
     - +13.3 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 52,852
     - 147.91 x 120.96
   * - ci-13
     - 408f074
     - slice / top, with the ECO (4 threads, clean clone)
     - all CI checks pass in 57 minutes beside two slice sign-off runs; top coverage 99.05% / 97.78%, mutants 100% / 90%
     - +14.0 / +23.95; ECO +10.75 / +6.82
     - 0 / 0
     - +14.0 / +5.6
     - 0 / 60 tracks
     - 0 / 0
     - 52,840 / 125,982
     - 147.91 x 120.96 / 717.55 x 358.02
   * - top-slack-2
     - 408f074
     - top
     - the sign-off command's slack and electrical checks alone (--only, 2 jobs): both pass; SIGNOFF PARTIAL, no verdict
     - +14.1 (sign-off)
     - 0
     - +3.2 (sign-off)
     - not judged
     - not judged
     - 125,982
     - 717.55 x 358.02
   * - top-eco-slack-2
     - 408f074
     - top at 740 ps
     - the sign-off command's slack and electrical checks alone (--only, 3 jobs): electrical passes, slack fails on 2 lane inputs of slice 7; SIGNOFF FAIL, no full run
     - -1.06 (sign-off)
     - -1.43 (sign-off)
     - +3.1 (sign-off)
     - not judged
     - not judged
     - 125,982
     - 717.55 x 358.02
   * - eco-4
     - 51564d5
     - slice / top at 740 ps
     - the timing ECO round with SLVT launch registers at the top (349 swapped); the slice's round gives the same database as eco-3
     - +10.75 / +8.94
     - 0 / 0
     - +14.0 / +5.6
     - not rerouted globally
     - 0 / 0
     - 52,852 / 125,990 start, 1,787 changed (1.42%) at the top
     - 147.91 x 120.96 / 717.55 x 358.02
   * - flat-eco-4
     - 51564d5
     - top with the slices at 740 ps
     - flat timing in both modes at SS and FF on eco-4
     - +8.29 (func SS)
     - 0
     - +5.59 (func FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-eco-slack-3
     - 343f9f4
     - top at 740 ps
     - the sign-off command's slack, electrical and frozen checks alone (--only, 1 job, beside signoff-top-10): all pass but the pending row of the old miss, which was then removed; SIGNOFF FAIL on that row, no full run
     - +7.75 (sign-off)
     - 0
     - +3.1 (sign-off)
     - not judged
     - not judged
     - 125,982
     - 717.55 x 358.02
   * - mutants-6
     - 3813671 (testbench)
     - slice / top
     - the sign-off command's lock, design, bench and mutant checks (--only, 3 jobs) on the testbench with the busy-bank phase of hot_group: slice mutants 96.7% / 90% (survivors 22, 91, 96), top 100% / 90% (survivors 94, 101), 12 of 12 runs pass at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-14
     - 3813671
     - slice / top, with the ECO (4 threads, clean clone)
     - all CI checks pass in 41 minutes beside signoff-top-10; top coverage 99.05% / 97.78%, mutants 100% / 90%
     - +14.0 / +23.95; ECO +10.75 / +8.94
     - 0 / 0
     - +14.0 / +5.6
     - 0 / 60 tracks
     - 0 / 0
     - 52,840 / 125,982
     - 147.91 x 120.96 / 717.55 x 358.02
   * - signoff-top-10
     - 49492a5
     - top
     - full sign-off run (8 jobs, --record) on route-6 with the closing repair: SIGNOFF PASS, 29 checks pass, in 5.5 hours; IR 0.43%, power 1,064.3 mW
     - +14.1 (sign-off)
     - 0
     - +3.2 (sign-off)
     - not judged
     - 0 router, 0 DRC
     - 125,982
     - 717.55 x 358.02
   * - signoff-top-eco-1
     - f87ebc8
     - top at 740 ps
     - full sign-off run (8 jobs, --record) on eco-4 with the testbench patch: SIGNOFF PASS, 30 checks pass, in 6.2 hours; IR 0.45%, power 1,098.1 mW
     - +7.75 (sign-off)
     - 0
     - +3.1 (sign-off)
     - not judged
     - 0 router, 0 DRC
     - 125,982
     - 717.55 x 358.02

Records
-------

- Trial synthesis and the bank count
- First placement at four banks
- Placement at six banks
- Slice clock tree and routing
- CI on a clean clone
- Testbench and mutants
- Four-state reset run and scan shift run
- First routing of the top
- First full sign-off of the slice
- Routing both levels to timing closure
- Routed-level checks, flow gate and flat timing
- CI with both levels routed
- Full sign-off of both levels
- Gate-level start-up, the top's drop analysis and the second top sign-off
- SRAM via landings, the overflow figure and the top's setup margins
- Top sign-off of route-4 and the scan enable tree
- Tests for the surviving mutants
- Timing ECO at 1.35 GHz
- Mark ports stopped by forced scan steps, and the layouts after the fix
- Launch registers of the raised top's lane wires, and the top's sign-off
