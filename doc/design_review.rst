Provins-CCE design review
=========================

The plan of Provins-CCE was reviewed before any design work began. There were three independent reads, each given only the requirements and the plan. One read looked for faults in ordinary operation, one at limits, errors and mode changes, and one against the budgets. Each worked concrete cases through the plan by hand, with small calculations, and reported only faults that it could show with a failing case. Nothing was simulated or synthesized. Their findings are R1 to R14 below. The plan was changed for each of them, and no requirement was eased.

The same reads recomputed the following and found them to hold: the SRAM read path (about 295 ps of 769 ps), the lane wire delay (about 0.6 ps/um with repeaters), the mark and rate port budgets, the pin counts against the track pitches, the minimum period of the SRAM at 740 ps, and the credits across the skew between the resets of the top and of the slices. These checks were made at four banks a slice.

A second set of five cases, S1 to S5, was found later by reading the plan and the requirements, and again nothing was run. Each of them held for the plan, and each is fixed in *Provins-CCE specification* and *Provins-CCE interface*. Rule numbers below are those of *Provins-CCE specification*, section Bank pipeline, and the runs are those of its section Reference model and testbench.

Case T1 came from trial synthesis at four banks, not from a read, and its record is the runs record *Trial synthesis and the bank count*. It set the bank count to six, and the rows whose figures depend on the bank count now give them for six banks. The sizes that follow from the bank count were derived again in *Provins-CCE specification*, section Sizes and margins, and have not yet been read again.

The last column names the run or bench test that covers each row, and the runs are recorded in runs/. A later change to the architecture is reviewed in the same way and added to this table.

Case U1 came from a failing test after layout. Its fix changed rule 4, and the changed rule was read again in the same way, given only the requirements and the specification's bank pipeline, scan and rate law sections, with a small cycle model of one bank. That read gave U2 to U4.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Marks of one group four cycles apart lose the bytes of the first, because the second reads the group before the first has written it back and the SRAM returns the old word on a read and write at one edge. A mark one or two cycles behind a scan step undoes the scan.
     - high
     - Word B is written at the end of M and forwarded from X1 and X2 by match bits registered in R. Only fast decreases and scan steps write word A, and the quiet flag keeps a following mark off it. Rules 1 and 2 hold scan steps, group reads and marks at I.
     - ``collide``, passes (testbench of commit 6096bdd)
   * - R2
     - The first allocator, two passes with bank and slice limits followed by the lane select, needs about 2 ns at the slow corner (1.6 ns in SLVT) against about 650 ps.
     - high
     - Two lanes per bank and one pass, in which each port requests its head and one fallback and each bank grants two, heads first, within its credits. The grants are registered and the crossbar select runs in the next cycle. A queueing model at four banks a slice accepts 15.91 records a cycle against the goal of 15.84.
     - ``workload``, passes (testbench of commit 6096bdd), 15.978 records a cycle; routed timing in run route-3, where the allocator loop meets setup at SS after its credit counters were among the last paths to close (-23.5 ps in trial E of that record)
   * - R3
     - After a core reset alone, marks are accepted about 135 cycles after release, but the configuration is sent again only by about cycle 340. A 4-cycle ``rst_n`` pulse is missed by the APB side 70% of the time, and then nothing is sent at all.
     - high
     - A configuration-lost flag in the core, seen by the APB side as a level, starts the resend. Banks return no credits and run no scan until their SRAMs are initialized and the flag is clear.
     - ``core_reset``, passes (testbench of commit 6096bdd)
   * - R4
     - The first count folded W into X2 and gave 13 stages where 14 are needed. At the onset of congestion a slice makes about two fast decreases a cycle but sends one update a cycle. At six banks its backlog reaches about 118 and the last decreases leave about 130 cycles after their marks. An idle-engine test cannot see this.
     - high
     - The limit of 16 cycles applies to a mark that meets no queue, 14 stages with both port registers. Issue stops while the update queue lacks room (rule 3). The workload run reports the loaded latency, and the specification derives the onset.
     - ``latency``, passes (testbench of commit 6096bdd), 15 cycles at most; loaded latency in ``workload``, 170 cycles at most and 39.4 on average
   * - R5
     - With fast decreases queued ahead of timer updates, a scan update queued behind a held stream leaves after a later fast decrease of the same group, and the pacer ends at the stale rate.
     - medium
     - Each bank queues its updates in order. The slice arbiter prefers a fast decrease only between banks, and a group lives in one bank.
     - ``held_rate``, passes (testbench of commit 6096bdd)
   * - R6
     - A register behind a clock gate that is disabled during reset keeps its old value, or X after power-up. A FIFO pointer left that way lets a bank return 12 + k credits for 12 entries.
     - medium
     - Every clock gate is forced on while the synchronized reset of its domain is asserted.
     - four-state reset run on the RTL and the synthesized netlists, passes (record Four-state reset run and scan shift run); credit count after a reset in mid-traffic in ``core_reset``, passes (testbench of commit 6096bdd)
   * - R7
     - The plan gave no rule for a full update queue, although W cannot stall, and a held stream stops every mark port once the windows fill.
     - medium
     - Issue stops while the update queue lacks room (rule 3). The specification states that a held stream in time stops every mark port.
     - ``held_rate``, passes (testbench of commit 6096bdd)
   * - R8
     - At 3 banks a quarter of the records hash to a bank that does not exist and every window blocks. At 5 or 6 banks some banks never get a mark.
     - medium
     - All widths follow from ``BANKS_PER_SLICE``. At 3, 5 or 6 banks the bank number is (8 hash bits x banks) >> 8. At the chosen 6 it is (h[20:13] x 6) >> 8 on a 24-bit CRC, and bank numbers 6 and 7 never occur.
     - trial synthesis at 4 banks, which chose the value (T1); synthesis at 6 banks (run synth-6bank, 37,821 cells a slice); the testbench at 6 banks, passes (testbench of commit 6096bdd)
   * - R9
     - The top came to 1.85:1 and not 2:1, the figures of the slice itself gave 57% and not 62%, and the rate pins and the output arbiter fell on the SRAMs of the east bank.
     - medium
     - At six banks the slice is 146 x 120 um and the top 710 x 356 um (1.99:1) with a spine of 84 um, and the rate pins and the arbiter lie below the SRAM band. On the estimates the slice gives 62.2%, and both outlines are set again from the synthesis at six banks.
     - floorplan check at 6 banks, passes (run place-6bank), and again at the outlines of runs route-3 to route-5 (slice 147.906 x 120.96 um, top 717.552 x 358.02 um, 2.004:1)
   * - R10
     - Lane, spine and output registers, repeaters and the allocator bring the top to about 54,000 cells, not 35,000.
     - low
     - The estimate became about 50,000, and trial synthesis gave 52,967 at four banks. The planned size of the top stays at 70,000, twice the first estimate, and a netlist may hold 1.5 times that. At six banks the estimate is about 75,000, inside that bound, and the synthesis at six banks gives the figure.
     - trial synthesis at 4 banks (52,967 cells); synthesis at 6 banks (run synth-6bank, 76,349 cells)
   * - R11
     - The window entry had 33 bits and lacked the slice number that steering needs.
     - low
     - Window entries of 37 bits at six banks (13 bits of group, bytes and queue) and lanes of 31 bits.
     - ``workload``, passes (testbench of commit 6096bdd)
   * - R12
     - An APB read of one group as four 32-bit words can mix two states if an update lands between the words.
     - low
     - The slice reads both words of the group in one bank operation and latches all 128 bits.
     - ``group_read``, passes (testbench of commit 6096bdd)
   * - R13
     - All eight slices leave reset with the same PRBS seed and scan position, so groups at the same place get the same dither.
     - low
     - ``slice_id[2:0]``, tied at the top, goes into the seed of every bank.
     - ``dither``, passes (testbench of commit 6096bdd)
   * - R14
     - SRAM inputs need about 40 ps more hold at FF than a flop gives, 960 to 1,730 hold buffers a slice at six banks. The spine needs about 2,600 wires at its west end.
     - note
     - One hold buffer a pin or an early SRAM clock. The spine is widened to 84 um, where the wires take about half of its tracks.
     - hold at FF in the sign-off timing of the routed slice (+13.3 ps, run signoff-slice-4) and of the routed top (+6.0 ps, run signoff-top-6); global-route overflow of the slice none (run route-4), of the top 80 tracks, a listed miss (run route-5)
   * - S1
     - The scan set ``quiet`` at every end of a period. A group marked continuously, with alpha at 1.0 and rate 400, gets the timer decrease to 200 at the end of the period, and the next mark finds it quiet and cuts it to 100, in every period. A model written from the same rule agrees, so no test fails.
     - high
     - The ``marked`` flag lets the scan set ``quiet`` only after a period without marks other than the fast decrease (rule 5).
     - ``scan``, passes (testbench of commit 6096bdd)
   * - S2
     - Issue was held only while free update entries were fewer than the operations in flight. With the queue full and the pipeline empty, a mark on a quiet group issues and reaches the end of X2 with no entry. Its update is lost while word A already holds the lower rate. Counting the issuing operation as well would let a held stream hang APB reads.
     - high
     - A mark or scan step issues only while free entries outnumber the marks and scan steps in R to X2, and group reads are exempt (rule 3).
     - ``held_rate``, passes (testbench of commit 6096bdd)
   * - S3
     - On an idle engine a mark for a quiet group reaches I while a scan step of its group is in R. Held until the step leaves W, the mark gives its update after 19 cycles, against the limit of 16.
     - high
     - The mark waits only while the scan step is in R and takes the new word A of the step by bypass from W and from the cycle after it (rule 2). It waits one cycle at most, and the worst idle latency is 15 cycles.
     - ``latency``, passes (testbench of commit 6096bdd): 48 marks that met a scan visit of their group took 15 cycles, the others 14
   * - S4
     - All 16 ports mark one group. Its bank issues a mark of that group in every cycle, so a scan step of the group never finds the pipeline clear and the scan of all 128 groups stops. An APB read of the group never issues either, and ``apb_pready`` stays low.
     - high
     - A group read or a forced scan step that waits under rule 1 also holds the marks of its own group (rule 4).
     - ``hot_group``, passes (testbench of commit 6096bdd)
   * - S5
     - A second, short core reset arrives after registers 0 to 7 of a resend have been delivered. The APB side sees the same flag level, goes on with registers 8 and 9, and the last write clears the flag with registers 0 to 7 left at their reset values.
     - medium
     - The core and each slice keep one written bit per register, cleared by core reset. ``cfg_lost`` clears only when all ten are set, and the APB side repeats full passes while it sees it (rule 6).
     - ``core_reset``, passes (testbench of commit 6096bdd)
   * - T1
     - At four banks trial synthesis gave 25,720 cells a slice, about 11,000 under the plan's size of 37,000. A bank alone is 6,657 cells, so five banks would give about 32,400 and six about 39,000.
     - medium
     - ``BANKS_PER_SLICE`` = 6: 48 banks, 6,144 groups, 96 SRAMs and 96 lanes, a 24-bit CRC, 13-bit group numbers, 12 scan chains a slice, and every size derived again. The top estimate rises to about 75,000 cells, above its limit (R10).
     - trial synthesis record (*Trial synthesis and the bank count*); synthesis at 6 banks (run synth-6bank, 37,821 cells a slice)
   * - U1
     - ``scan_interval`` 3, both periods 0, 0.05 records a port and cycle. Every visit sends an update, so six banks make 1.5 updates a cycle against the one that a stream carries. The update queues fill, steps stay two or more due, and each slot that rule 3 admits goes to a forced step. After about 640 records every ``mark_ready`` stays 0. The same happens at 4 and 5, and in the first round of visits after a core reset at 3 and 4.
     - high
     - A forced step takes a slot from a waiting mark only after max(``scan_interval``, 1) marks have issued since the last scan step (rule 4), so the scan slows and the marks keep their share.
     - ``scan``: fails on the bank before the change, passes after it
   * - U2
     - Marks whose groups follow the scan pointer (group g while g is to be visited next) wait for each visit. Each visit resets the count of marks, so at ``scan_interval`` 3 to 7 with a full update queue the marks get a half of the slots, not three quarters or more.
     - medium
     - None in the RTL. The ports slow but do not stop, and only traffic that follows the pointer in index order meets it. The specification states the half as the floor for such traffic.
     - none
   * - U3
     - ``scan_interval`` 0 to 2 with every cycle used: marks for the groups just ahead of the scan pointer hold each step under rule 1, and the cycle model showed the scan at 0.286 steps a cycle at 1, where 0.5 fall due.
     - low
     - None. Under load 3 or more is required, and there the model lost no step. The specification limits the claim of the full scan rate to 3 or more.
     - none
   * - U4
     - A bank that issues in every cycle gives a group read's slot back to the scan only when it idles, since forced steps come at most every ``scan_interval`` + 1 slots. About one step is dropped for every eight reads at 7.
     - note
     - None. Group reads come at APB speed, tens of ``clk`` cycles apart at least, and the specification states it.
     - none
