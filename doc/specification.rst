Provins-CCE specification
=========================

Provins-CCE is the congestion-notification aggregation and rate-control engine of one switch pipeline of sixteen 800G ports. Up to 16 mark records a cycle arrive from the egress queue managers on the west edge. The engine hashes the flow key of each record to one of 6,144 flow groups, folds the marked bytes into the state of the group and runs a rate law for each group. The rate updates leave towards the pacers on eight streams on the east edge. You set the gains, periods and rate limits of the law over APB, and you can read back the state of any group.

You build the engine on ASAP7 as one top level, ``cce_top``, that holds eight copies of one hardened partition, ``cce_slice``. A slice owns 768 groups in six banks of 128, and each bank has a pipeline and two SRAMs of its own. The hash, the distribution crossbar, the output registers and the APB logic stay at the top. The core clock is 1.30 GHz, and 1.35 GHz after the timing ECO.

The ports, registers, records, rate law, ordering rules, latency and resets are given in *Provins-CCE interface*, and this page refers to its sections instead of repeating them. The bank count was set after trial synthesis at four banks, as the runs record *Trial synthesis and the bank count* gives. Cell counts, areas and power at six banks on this page are estimates until the synthesis at six banks and the first placement replace them.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 20 60

   * - Instance
     - Module
     - Contents
   * - ``u_control``
     - ``cce_control``
     - APB completer, configuration register file and sender, core side of the configuration and group-read crossings, reset synchronizers and reset distribution
   * - ``u_ingress``
     - top datapath
     - Port registers, hash, windows, allocator and credit counters, crossbar, lane and spine registers, rate strip and output registers
   * - ``u_slice_0`` to ``u_slice_7``
     - ``cce_slice``
     - ``u_config`` (configuration copy), ``u_bank_0`` to ``u_bank_5`` (``cce_bank``, each with ``u_sram_a`` and ``u_sram_b``), ``u_arbiter`` (rate arbiter) and ``u_dbg`` (group read)

Data flow
---------

Every cycle each mark port can deliver one 96-bit record. A record that meets no queue passes the following steps, each of which ends in a register.

1. The port register takes the record at the west edge.
2. The hash computes the 24-bit CRC of the 72-bit key in parallel, built with the unrolled construction of *Parametrizable combinatorial parallel LFSR/CRC*, and takes the 13-bit group from it. One product scales the eleven bits h[23:13] by 6, and its bits above the lowest eight are slice x 6 + bank, the number of the bank in the engine. The hashed record (37 bits of group, bytes and queue) enters the window of its port, which holds four entries. A slot freed by a grant can be written again one cycle later.
3. The allocator grants lanes. Each port requests its window head and one fallback, which is the oldest other entry for a bank other than the head's. Each bank owns two lanes and grants at most two requests a cycle, heads before fallbacks, within its credits. Priority among the ports rotates, and its start port advances by one every cycle. A port sends its head if it is granted and its fallback otherwise. The grants are registered.
4. In the next cycle the crossbar moves each granted entry into its lane register. There are 96 lanes of 31 bits (index, bytes and queue), and lanes 2b and 2b+1 of a slice feed its bank b.
5. A spine register carries the lanes across the top to the slices. Each lane is written straight into the ingress FIFO of its bank, which holds 16 entries and takes two writes and one read a cycle.
6. The bank pipeline reads both words of the group, merges the mark, applies the rate law and writes both words back.
7. Each bank queues its updates in order, in eight entries. The rate arbiter of the slice takes one update a cycle from the heads of the six queues and drives the stream of the slice from a register. The top registers the stream once more in the strip register and again in the output register in the east column.

The window, the allocator and the grant registers form a loop that must close in one cycle. It holds one decode, one 32-request two-grant arbiter for each of the 48 banks, the choice of each port and the window update, and nothing else. Because the fallback of a port is always the oldest entry for its bank, the entries of one bank leave a window in the order in which the port took them.

``mark_ready`` comes from a flop and follows the room left in the window, so that a port that streams at full rate loses no cycle while its window has room.

The top keeps a credit counter for each of the 48 banks. A counter starts at 0 after a core reset, never exceeds 16 and loses one credit for each grant. A bank returns one credit for each entry that it issues from its FIFO, and 16 credits, one a cycle, when it starts (rule 6 below). The top registers the returned credits once before they reach the counters. It grants a bank one lane only while the counter holds 3 or more credits, and two lanes only while it holds 4 or more. The count of lanes granted in the cycle then stays out of the allocator loop, at the cost of up to two FIFO entries of a bank left unused. The top thus never sends a bank more records than the bank has free FIFO entries.

The rate arbiter prefers a bank whose oldest update is a fast decrease and otherwise takes the banks in turn. The turn restarts at bank 0 after a reset. A bank whose oldest update is not a fast decrease can wait for as long as other banks of its slice keep offering fast decreases. Because a group lives in one bank and each bank queue is in order, the updates of one group leave in the order in which the bank made them. Each register stage of a stream, in the slice and at the top, can hold two updates. ``rate_ready`` then drives flops only, and ``rate_valid`` and ``rate_data`` come from flops.

A pacer that holds its stream stops, in time, every mark port of the engine, as *Provins-CCE interface*, section Ordering where requests meet, states. The bank queues of the held slice fill first, then its FIFOs, and then the windows fill with records for the held slice.

Bank pipeline
-------------

Every bank issues at most one operation a cycle. An operation is a mark from the ingress FIFO, a scan step, or a group read from APB.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - I
     - One operation is chosen, and its index drives the read addresses of both SRAMs.
   * - R
     - The SRAMs are read. The index is compared with those of the operations one and two stages ahead, and the match bits are registered together with both 64-bit words, in registers placed next to the macros. For a scan step the EWMA of alpha begins here on the words read, which rule 1 keeps current.
   * - M
     - Word B is taken from its own read, or from X1 or X2 as the match bits select. The marked bytes are added to both sums with saturation, the quiet decision is made, the EWMA of a scan step ends and its timers are advanced. Word B is written at the end of the stage.
   * - X1
     - The rate law begins. The 20 x 10 multiply of the decrease is cut by the X1 register.
   * - X2
     - The rate law ends. The update is queued and the new word A is registered at the end of the stage.
   * - W
     - Word A is written.

Word B is written at the end of M, three cycles after its read address was taken. A later operation of the same group that issues one or two cycles behind would read the old word, since at two cycles the read and the write meet on one edge and the SRAM returns the old data. It takes word B from the operation ahead instead, in X1 at one cycle and in X2 at two cycles. From three cycles on the SRAM holds the new word. Marks of one group can therefore issue on consecutive cycles.

Word A is written at the end of W, so an operation up to five cycles behind reads an old word A. Only a fast decrease and a scan step change word A. A mark that follows a mark of its group never needs word A, because after the first mark ``quiet`` is 0 in word B, and a mark on a group that is not quiet changes only word B. The rules below keep all other operations away from an old word A.

Pipeline rules
~~~~~~~~~~~~~~

1. A scan step or a group read waits at I while any operation of its group is in R, M, X1, X2 or W. Neither of them needs forwarding.
2. A mark waits at I only while a scan step of its group is in R. A mark that issues while such a scan step is in M, X1, X2 or W takes the new word A of the scan step by bypass, from the W register and from a register that holds word A for one cycle after W. A mark then waits at most one cycle behind a scan step of its group. The bypass is taken at exactly one point for each distance, as the table below gives.
3. A mark or a scan step issues only while the free entries of the bank's update queue outnumber the marks and scan steps in R, M, X1 and X2. An operation that may queue an update then always finds an entry at the end of X2. Group reads queue no update and are exempt, and a held rate stream cannot hold up an APB access.
4. I issues the first of the following that the other rules allow: a group read, a forced scan step, the mark at the head of the FIFO, a due scan step. A scan step is forced when two or more steps are due and at least max(``scan_interval``, 1) marks have issued in the bank since its last scan step. The first forced step after a core reset needs no marks. A cycle in which the head mark has to wait goes to a due scan step. While a group read is pending, or two or more steps are due, a head mark of the group to be read or visited waits, and the marks behind it in the FIFO wait with it. A hot group can starve neither the scan nor an APB read, and the scan can never stop the marks.
5. A scan visit that ends a decrease period sets ``quiet`` only if ``marked`` is 0, that is, only if no mark other than a fast decrease arrived in the period. The end of a period always leaves ``marked`` at 0. A group that is marked continuously therefore gets one decrease per period, from the timer.
6. Each slice keeps one written bit for each of the ten configuration registers, and so does the core for ``STATUS``. A core reset clears the bits, and the arrival of a register sets its bit. ``cfg_lost`` is 1 until all ten bits are set, and the APB side sends full passes of all ten registers while it sees ``cfg_lost``. A bank returns its 16 credits only when its SRAMs are initialized and the ``cfg_ready`` of its slice (all ten bits set) is 1. It issues marks and scan steps only after all 16 credits are sent, and its scan interval counter runs from then on while ``cfg_ready`` is 1.

.. list-table:: Word A for a mark behind a scan step of its group (rule 2)
   :header-rows: 1

   * - Mark issued behind the scan step by
     - Stage of the mark that takes word A
     - Source
   * - 1 cycle
     - none, the mark waits at I
     -
   * - 2 cycles
     - X1
     - W register
   * - 3 cycles
     - M
     - W register
   * - 4 cycles
     - M
     - register after W
   * - 5 cycles
     - R
     - register after W
   * - 6 cycles or more
     - its own read
     - SRAM

Scan
~~~~

A scan step falls due in each bank every ``scan_interval`` + 1 cycles, and at most three are held due. Steps visit the groups of the bank in index order. Rule 4 gives them the idle cycles, and when two or more are due it takes one slot from the marks after every ``scan_interval`` marks (after every mark at 0). At ``scan_interval`` 3 or more, while the bank issues in every cycle, the scan thus keeps its average rate and uses 1/(``scan_interval`` + 1) of the slots of the bank. At 0 to 2, marks of the groups just ahead of the scan pointer can hold it below that rate, because rule 1 holds a step behind them. Group reads also take slots that a full bank does not give back to the scan.

You must set ``scan_interval`` to 3 or more while the full load of 16 records a cycle is offered. At 0 a step falls due in each cycle, so under load the scan takes every other slot. At 1 and 2 the scan takes a half and a third of the slots. A bank then still has room on average for its 0.33 records a cycle, but less to drain the bursts that its two lanes bring. At 3 or more at least three quarters of the slots are left to the marks. With the reset value of 7 the scan uses one slot in eight.

Every end of a decrease period sends an update. With a short ``RATE_PERIOD`` a slice can make 6/(``scan_interval`` + 1) updates a cycle from its visits alone, against the one a cycle that its stream carries, and fast decreases add to them. When the updates outnumber the stream, the update queues fill and rule 3 admits only as many marks and scan steps as the stream drains. In the admitted slots in which a mark waits and two or more steps are due, the marks take at least ``scan_interval``/(``scan_interval`` + 1) and the scan the rest (a half each at 0), as long as the head mark is not of the group to be visited. Marks whose groups follow the scan pointer wait for each visit, so traffic that follows the pointer gets a half of those slots whatever the interval. The scan then runs below its interval, and the mark ports slow down but never stop. With ``RATE_PERIOD`` at 0 this happens at ``scan_interval`` 5 or below at any load. *Throughput and credits* gives what the engine then accepts.

The PRBS of each bank advances eight steps at every scan step. The polynomial is given in *Provins-CCE interface*, section Scan, together with the seed, which differs for each bank of the engine through ``slice_id`` and the bank number.

Initialization
~~~~~~~~~~~~~~

After a core reset each bank writes the initial values of both words into all 128 entries, one entry a cycle in both SRAMs at once, in 128 cycles. It then waits for rule 6, returns its credits and starts its scan. A group read that reaches a bank during its initialization waits until the initialization ends and returns the initial state. It does not wait for the configuration.

Group read
~~~~~~~~~~

An APB read of group state crosses to the core under a four-phase handshake and goes as a request on ``dbg_*`` to slice ``paddr[16:14]``, with ``dbg_req_addr`` = {``paddr[13:4]``, ``paddr[3:2]``}. There ``u_dbg`` either answers from its latch or sends a group read to the bank, which issues it as an operation under rules 1, 3 and 4 and returns both words. ``u_dbg`` latches all 128 bits and answers with the requested word, which crosses back to the APB side under the same kind of handshake. The word layout and the rule for when the latch is used are in *Provins-CCE interface*, section Group read.

The APB side starts a new transfer only after both handshake levels have been quiet for three ``pclk`` cycles. After a core reset the core side serves no request for 63 ``clk`` cycles, so that a response word cut short by the reset stays steady while the APB side may still take it. The waits assume that ``clk`` runs at least four times as fast as ``pclk``. When the APB side sees the core reset and the acknowledge of its read in the same cycle, the reset wins and the read ends with ``apb_pslverr``.

Rate law
--------

Each group keeps two 64-bit words. Word A holds the current and target rates, alpha, the increase stage and the queue of the last fast decrease. Word B holds the congestion sum, the byte counter, the alpha and rate timers and the ``quiet`` and ``marked`` flags. The fields, the initial values and all formulas are in *Provins-CCE interface*, section Rate law.

A mark adds its bytes to the congestion sum and to the byte counter. On a quiet group the mark is a fast decrease. The target takes the current rate, the rate drops by alpha/2 of itself, but not below ``RATE_MIN``, and the stage restarts at 0. A group with alpha at 1.0 halves its rate. The update leaves at once and carries the queue of the mark. Any other mark only sets ``marked``.

At every scan visit the alpha timer counts down. When it has run out, alpha moves towards the scaled congestion sum by the gain 2^-``alpha_shift``, which makes alpha an EWMA of congestion, and the sum restarts. The rate timer counts the decrease period in the same way. When it has run out, the group gets a timer decrease with the new alpha if it was marked in the period, and an increase otherwise. An increase keeps the target, clamped to ``RATE_MAX``, for the first ``fr_stages`` steps (fast recovery), then raises it by ``RATE_AI`` for ``ai_stages`` steps and by ``RATE_HAI`` after that, and in all cases moves the rate halfway to the target, within ``RATE_MIN`` and ``RATE_MAX``. Both timers reload with their period plus the PRBS of the bank masked by ``DITHER``.

The reload sum is 15 bits wide and wraps, so a period near 0x7FFF with a non-zero ``DITHER`` can reload a small value (0x7FFF + 0x0002 gives 0x0001). The hyper-increase threshold ``fr_stages`` + ``ai_stages`` is held in a register, so a write to ``STAGES`` reaches that comparison one cycle after it reaches the fast-recovery comparison.

Note that the period in which a fast decrease falls can end with a timer decrease as well, if further marks arrive before the end of the period.

Memories
--------

Each bank has two 1R1W SRAMs of 128 words of 64 bits, the kit's ``fakeregfile_128x64``. ``u_sram_a`` holds word A and ``u_sram_b`` word B of the 128 groups of the bank, each at the index of the group. A slice has twelve of them and the engine 96.

The macro is 8.36 um wide and 33.6 um tall, and every signal pin is on its west edge on M4. Its Liberty view is typical only, with a clock-to-output of 218 ps, setup and hold of 50 ps and a minimum period of 157 ps. Timing that rests on it is an estimate, and the macro is derated by 10% at all corners. When a read and a write meet on one address at one edge, the read returns the old word, and the forwarding of the pipeline relies on this.

You reach the macro only through the wrapper ``cce_sram_128x64``. Both macro clocks are ``clk`` and the write mask is tied to all ones. The simulation model shipped with the kit has other ports. The project therefore simulates the macro with its own model, which keeps the pin names of the macro.

.. list-table:: ``cce_sram_128x64``
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, to both macro clocks.
   * - ``read_enable``, ``read_addr[6:0]``
     - in
     - Read request, sampled on the rising edge.
   * - ``read_data[63:0]``
     - out
     - Word read on the last sampling edge with ``read_enable`` at 1, held until the next read.
   * - ``write_enable``, ``write_addr[6:0]``, ``write_data[63:0]``
     - in
     - Write, on the rising edge.

.. list-table:: SRAM access by operation
   :header-rows: 1

   * - Operation
     - Reads
     - Writes word B
     - Writes word A
   * - Mark
     - both words, at I
     - at the end of M
     - at the end of W, only as a fast decrease
   * - Scan step
     - both words, at I
     - at the end of M
     - at the end of W
   * - Group read
     - both words, at I
     - no
     - no
   * - Initialization
     - none
     - every entry, one a cycle
     - every entry, one a cycle

Every SRAM input needs about 40 ps more hold time at the fast corner than a flop gives. Plan one hold buffer on each input, or clock the SRAMs slightly early, since the read side has slack for either. With the write mask tied, each macro has 80 such inputs (both addresses, both enables and the write data). A slice then needs about 12 x 80 = 960 hold buffers, and 12 x 144 = 1,728 if the mask were driven.

Clocks, resets and configuration
--------------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional mode
     - After the ECO
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 769 ps (1.30 GHz)
     - 740 ps (1.35 GHz)
     - 10 ns
     - 23.1 ps, 3% of the base period, kept after the ECO
     - 10 ps
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - 10 ns
     - 300 ps
     - 10 ps

``pclk`` is asynchronous to ``clk``. The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz with 300 ps of setup uncertainty. Timing is closed at SS, 0.63 V, 100 C with 5% derates, early and late, on cells and nets, and hold is also closed at FF. The ``clk`` pin sits at the centre of the south edge, and the trunk of its tree runs along the spine.

Clock gates
~~~~~~~~~~~

Every clock gate is the kit's integrated clock gate behind ``cce_clock_gate``, with its test enable on ``scan_en`` so that gated flops shift. The enable of a gate is forced to 1 while the synchronized reset of its domain is asserted. A gated register that is disabled during a synchronous reset would otherwise keep its old value, or X after power-up, and a FIFO pointer left that way makes a bank return more credits than it has entries.

Resets
~~~~~~

Both resets are active low and asynchronous at the pins. Each goes to the data input of a ``cce_sync`` in its domain, and the output of the synchronizer is the reset of that domain. All flops reset synchronously, because the scan flops of ASAP7 have no asynchronous reset. The clock of a domain must therefore run while its reset is asserted. You must hold ``rst_n`` low for at least six ``clk`` cycles, and ``presetn`` for at least four ``pclk`` cycles.

The synchronized core reset passes through further registers so that the datapath of the top (``core_rst_n``) and the slices (``slice_rst_n``, with at least one register near the slices) leave reset on the same edge of ``clk``. Inside the slice this reset is the ``rst_n`` port.

What each reset alone does at the ports is given in *Provins-CCE interface*, section Resets. After a core reset the engine becomes ready in the order below. The resend pass dominates, because each register crosses under a four-phase handshake with two-flop synchronizers in both directions.

.. list-table:: After a core reset ends (estimate)
   :header-rows: 1

   * - Step
     - Time
   * - SRAM initialization in every bank
     - 128 cycles of ``clk``
   * - Resend of the ten registers, which the APB side may have begun during the reset
     - about 60 to 80 ns a register, 0.6 to 0.8 us (800 to 1,000 cycles) for a pass
   * - Credits from every bank, one a cycle
     - 16 cycles

The top holds every ``mark_ready`` at 0 after a core reset until each of the 48 banks has returned its first credit. The windows could otherwise take four records each before the engine is ready.

A core reset shorter than a ``pclk`` period can pass unseen through the synchronizer that samples the ``rst_n`` pin for the APB side, and ``STATUS.core_reset`` may then stay 0 through it. ``cfg_lost`` does not depend on that synchronizer, because it stays 1 until a full pass has arrived after the reset. The APB side therefore ends an open group read with an error when either level is seen.

Configuration delivery
~~~~~~~~~~~~~~~~~~~~~~

The register file, the pending bits and the sender are in the ``pclk`` domain and behave as *Provins-CCE interface*, section Configuration delivery, states. The core sets its written bit for each register that arrives and broadcasts the register, registered, to all slices on ``cfg_valid``, ``cfg_addr`` and ``cfg_data``, where ``u_config`` stores it and sets its written bit. Rule 6 then decides when the banks start.

Only bits 19:0 of a register cross to the core, since every field fits in them, and ``cfg_data[31:20]`` is always 0 at the slices. A transfer that a core reset cuts short is captured again after the reset, so the core can receive one register twice with the same value.

When a second core reset arrives during a resend pass, it clears the written bits again. The APB side keeps seeing ``cfg_lost``, finishes its pass and, finding nothing pending, starts another full pass. All ten registers thus arrive after the last reset.

Crossings
~~~~~~~~~

Every signal that crosses between ``clk`` and ``pclk`` is either the input of a ``cce_sync`` or data held steady under a four-phase handshake and captured when the synchronized request or acknowledge is seen. Nothing else crosses.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Form
   * - Configuration write (register number and data)
     - ``pclk`` to ``clk``
     - four-phase handshake, data held while the request is high
   * - Group read request (address)
     - ``pclk`` to ``clk``
     - four-phase handshake, address held
   * - Group read response (word)
     - ``clk`` to ``pclk``
     - four-phase handshake, data held
   * - ``cfg_lost``
     - ``clk`` to ``pclk``
     - level through ``cce_sync``
   * - Core reset, as ``STATUS.core_reset``
     - ``rst_n`` pin to ``pclk``
     - level through ``cce_sync``

The constraints bound every crossing with a maximum delay and take it out of hold timing.

The ``STATUS`` bits ``cfg_lost`` and ``core_reset`` pass two-flop synchronizers, which an APB reset clears. The first access after an APB reset therefore waits two more ``pclk`` cycles, so that a read of ``STATUS`` sees settled values.

Scan chains
-----------

The flops are replaced by scan flops after the floorplan and stitched by location after a first global placement. A chain holds flops of one clock domain only, with gated branches counted to their root clock, and at most 1,000 flops. No chain ends on the first stage of a synchronizer. Chain k of slice s is chain 12s+k at the top, and it runs from its own top pins straight into the slice.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Domain
     - Flops (estimate)
     - Flops a chain
   * - Slice
     - 12
     - ``clk``
     - about 11,000
     - about 920
   * - Top
     - 18 (chains 96 to 113)
     - ``clk``
     - about 12,700
     - about 710
   * - Top
     - 1 (chain 114)
     - ``pclk``
     - about 300
     - about 300

The slice count adds two banks synthesized alone to the four-bank slice: 7,505 + 2 x 1,745 = 10,995 flops. A slice reaches the limit of 1,000 flops a chain at 12,000 flops, about 9% above this estimate.

The count of the top comes from its registers: 1,552 in the port registers (16 x 97), 2,432 in the windows (16 x 4 x 38), 6,144 in the lane and spine registers (2 x 96 x 32), 1,568 in the strip and output stages of the streams (8 x 2 x 2 x 49) and about 1,000 in the allocator, the credits and the core side of the control. The same count at four banks, with the ``pclk`` flops, gives about 10,800 against the 10,933 flops of trial synthesis.

Floorplan
---------

Slice
~~~~~

The six banks of a slice are six columns. The two SRAMs of each bank stand flush with the north edge, which is the outer edge, as a facing pair, the left one placed MY and the right one R0, so that their pin edges face each other with the SRAM interface logic of the bank between them. The pipelines of the banks sit below the SRAM band. The ingress FIFOs run along the south edge next to the lane pins, and the rate arbiter sits at the east end below the SRAM band. Routing uses M1 to M6.

.. code-block:: text

                                         146 um
    +----+--+----+----+--+----+----+--+----+----+--+----+----+--+----+----+--+----+
    |SRAM|if|SRAM|SRAM|if|SRAM|SRAM|if|SRAM|SRAM|if|SRAM|SRAM|if|SRAM|SRAM|if|SRAM|
    | MY |  | R0 | MY |  | R0 | MY |  | R0 | MY |  | R0 | MY |  | R0 | MY |  | R0 |  33.6 um
    |    |  |    |    |  |    |    |  |    |    |  |    |    |  |    |    |  |    |
    +----+--+----+----+--+----+----+--+----+----+--+----+----+--+----+----+--+----+
    |   bank 0   |   bank 1   |   bank 2   |   bank 3   |   bank 4   |   bank 5   |-> rate_*
    |  pipeline  |  pipeline  |  pipeline  |  pipeline  |  pipeline  |rate arbiter|
    |            |            |            |            |            |  pipeline  |
    |            |            |            |            |            |            |  86.4 um
    |    FIFO    |    FIFO    |    FIFO    |    FIFO    |    FIFO    |    FIFO    |
    +------------+------------+------------+------------+------------+------------+
    ^ mark_valid, mark_data, mark_credit at the south end of the west edge
      cfg_*, dbg_*, slice_id, clk, rst_n and scan_* on the south edge
      (if: SRAM interface logic between the pin edges of a pair)

.. list-table:: Slice pins
   :header-rows: 1

   * - Edge
     - Ports
   * - West, south end
     - ``mark_valid``, ``mark_data``, ``mark_credit``
   * - East, just south of the SRAM band
     - ``rate_valid``, ``rate_ready``, ``rate_data``
   * - South
     - ``cfg_*``, ``dbg_*``, ``slice_id``, ``clk``, ``rst_n``, ``scan_*``

Top
~~~

The slices stand in two rows of four, ``u_slice_0`` to ``u_slice_3`` from west to east in the upper row, placed R0, and ``u_slice_4`` to ``u_slice_7`` in the lower row, placed MX. Each slice then turns its south edge, with the lane pins at the south end of its west edge, towards a horizontal spine of 84 um between the rows. The spine carries the lanes, credits, configuration, group reads and the clock trunk. The vertical channels between slices are plain and at most 12 um wide.

The west column holds the port registers along the whole west edge, and the hash, the windows, the allocator and the crossbar at the west end of the spine, where the allocator loop stays together. The east column holds the output registers. The rate streams leave the east edge of each slice, turn up or down the next channel and run east along the strip of 12 um above the upper row or the strip of 20 um below the lower row. Slices 3 and 7 abut the east column and send their streams straight into it. The south strip also holds the APB logic. The top routes M1 to M7, and M7 is vertical, so top wires cross a slice only from north to south.

.. code-block:: text

      60 um            4 x 146 um of slices and 3 x 12 um of channels          30 um
    +-------+-----------------------------------------------------------+--------+
    |       |  north strip, 12 um: rate streams of the upper row        |        |
    |       +-------------+--+-------------+--+-------------+--+--------+        |
    | west  |             |  |             |  |             |  |        |  east  |
    | col.  |  slice 0    |ch|  slice 1    |ch|  slice 2    |ch| slice 3| column |
    |       |  R0         |  |  R0         |  |  R0         |  | R0     |        |
    | port  +-------------+--+-------------+--+-------------+--+--------+ output |
    | regs  |  spine, 84 um: lanes, credits, cfg, dbg, clock trunk      |  regs  | 356 um
    | hash  +-------------+--+-------------+--+-------------+--+--------+        |
    | wind. |  slice 4    |  |  slice 5    |  |  slice 6    |  | slice 7|        |
    | alloc.|  MX         |ch|  MX         |ch|  MX         |ch| MX     |        |
    | xbar  |             |  |             |  |             |  |        |        |
    |       +-------------+--+-------------+--+-------------+--+--------+        |
    |       |  south strip, 20 um: rate streams of the lower row, APB   |        |
    +-------+-----------------------------------------------------------+--------+
     marks in on the west edge    APB, scan, clk, rst_n on the south edge     rates out on the east edge

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``mark_valid``, ``mark_ready``, ``mark_data``
   * - East
     - ``rate_valid``, ``rate_ready``, ``rate_data``
   * - South
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_*``, with ``clk`` and ``rst_n`` at the centre

Power
-----

The engine has one supply, ``VDD`` and ``VSS``. A slice carries rails on M1 and M2 and straps on M5 and M6, and its supply pins are on M6. The top adds straps on M7, also over the slices to reach their M6 pins, and a mesh on M8 and M9 that is fed at bumps of each rail on a pitch of 50 um. The integration notes give the bump points, and sign-off takes them as the power sources.

The static drop may be at most 3% of the supply on each rail, and it is shared between the levels because their drops add. At the typical corner of 0.70 V this gives the following.

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - Drop
   * - Inside the slice, from its M6 pins to the cells
     - 1.0%
     - 7 mV
   * - Top, from the bumps to the slice pins
     - 2.0%
     - 14 mV
   * - Total
     - 3.0%
     - 21 mV

Each SRAM counts 2 mW, 192 mW for the 96 macros. The estimated power at 1.30 GHz on the workload is about 0.38 W (0.19 W in the SRAMs and about 0.19 W in the logic), which is about 0.54 A at 0.70 V. Over the top outline of 0.253 mm2 that is about 1.5 W/mm2. At a pitch of 50 um the outline holds about 14 x 7 = 98 bumps of each rail, about 5.6 mA a bump.

Sign-off counts each SRAM at the power of its Liberty view on the workload, about 7.1 mW, with the 2 mW added, so a slice draws 127.4 mW and the engine about 1.06 W (runs signoff-slice-3 and signoff-top-1). The drop analysis of the top draws a block's current at the middle of each of its pin shapes. The abstract that sign-off reads at the top therefore draws each M6 supply pin of the slice as one shape per 5.4 um segment, split at the other net's M7 straps, so that the current leaves along the straps as the cells take it. The place-and-route flow reads the same metal as one shape a strap.

Sizes and margins
-----------------

Slice outline
~~~~~~~~~~~~~

Utilization counts the standard cells and the SRAMs over the area of the outline, and it must be 62% at RTL freeze. The area that synthesis gave for the four-bank slice, 6,428 um2, includes its eight SRAMs (8 x 8.36 x 33.6 = 2,247 um2), so its 25,720 cells take 4,181 um2, 0.163 um2 a cell (*Trial synthesis*, section Results). The scan flops and the repairs of placement come on top of that.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Standard cells after synthesis
     - 39,000 cells x 0.163 um2
     - 6,357 um2
   * - Scan flops
     - 11,000 flops x 0.073 um2 (``SDFHx1_ASAP7_75t_L`` at 0.365 um2 in place of ``DFFHQNx1_ASAP7_75t_L`` at 0.292 um2)
     - 803 um2
   * - Repairs in placement
     - 5% of 7,160 um2
     - 358 um2
   * - Standard cells placed
     - about 0.19 um2 a cell
     - 7,518 um2
   * - SRAMs
     - 12 x 8.36 um x 33.6 um
     - 3,371 um2
   * - Total
     -
     - 10,889 um2
   * - Area at 62%
     - 10,889 / 0.62
     - 17,563 um2
   * - Outline
     - 146 um x 120 um
     - 17,520 um2, 62.2%

The width and the height follow from the top. With a slice of W x H and the other parts of the top as in the next section, the top is 126 + 4W wide and 116 + 2H tall, and it is 2:1 when W = H + 26.5 um. With W x H = 17,563 um2 this gives H = 119.9 um and W = 146.4 um, and the outline is set at 146 x 120 um (1.22:1). Across the width, the twelve SRAMs take 12 x 8.36 = 100.3 um of 146 um, which leaves (146 - 100.3) / 6 = 7.6 um between the pin edges of each pair. The SRAM band takes 33.6 um of the height and leaves 86.4 um below it for the pipelines, the FIFOs and the arbiter. Outside the SRAMs the cells fill 7,518 / (17,520 - 3,371) = 53% of the area.

The cell count is an estimate until the synthesis at six banks, and the outline is then set again so that utilization is 62% at RTL freeze. Every 1,000 cells more than the estimate add about 0.19 x 1,000 / 0.62 = 306 um2, 2.1 um of height at 146 um.

After the first full pass to GDS the slice's core is 145.746 um x 118.80 um, and the die adds a margin of 1.08 um on every side for the pins and the abstract's blockages, which gives an outline of 147.906 um x 120.96 um. The placed slice of run route-3 (*Routing both levels to timing closure*) fills 62.3% of the core with 41,264 cells (7,330 um2), the taps and the SRAMs, which is 60.3% of the outline. Routed, with clock tree and hold buffers, the cells fill 68.2% of the core.

Top outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Direction
     - Arithmetic
     - Result
   * - Width
     - 60 (west column) + 4 x 146 (slices) + 3 x 12 (channels) + 30 (east column)
     - 710 um
   * - Height
     - 12 (north strip) + 2 x 120 (slices) + 84 (spine) + 20 (south strip)
     - 356 um
   * - Aspect
     - 710 / 356
     - 1.99:1
   * - Area
     - 710 x 356
     - 252,760 um2, of which the slices take 140,160 um2 (55%)

The top follows the slice. At a slice height of 120 um the aspect stays within 2 +/- 0.05 for slice widths from 142 to 150 um, and every 1 um of slice height adds 2 um to the height of the top. With that slice outline, and the slices snapped to the 0.048 um track grid so that the channels round down to 11.98 um, the top is 717.552 um x 358.02 um (2.004:1). The west column holds about 60,600 cells (crossbar, hash, windows, allocator and port registers). At 0.17 um2 a cell, which is the synthesized average of the top (8,094 um2 for 52,967 cells) with its scan flops added, that is about 10,300 um2, or 48% of its 21,360 um2.

Cells
~~~~~

.. list-table:: Cell estimates
   :header-rows: 1

   * - Unit
     - At four banks
     - At six banks
   * - Bank (pipeline, FIFO, update queue, scan)
     - 6,657, 1,745 flops, synthesized alone
     - 6,657
   * - Slice
     - 25,720, 7,505 flops, synthesized
     - 25,720 + 2 x 6,657 = 39,034, about 39,000 with about 11,000 flops
   * - Crossbar (lanes of 31 bits, each chosen from 16 ports)
     - 24,000 for 64 lanes, planned
     - 36,000 for 96 lanes
   * - Hash (16 CRCs of 72 bits)
     - 7,000 for 12 CRC bits, planned
     - 11,000 for the 18 CRC bits that are used and the scaling by 6
   * - Windows and allocator
     - 8,000, planned
     - 12,000, with the allocator for 48 banks and the whole line counted half as large again
   * - Port, lane, spine and output registers
     - 7,000, planned
     - 9,000, with 2,048 more lane and spine flops
   * - Repeaters and APB logic
     - 4,000, planned
     - 4,000, before the repeaters that the longer spine adds in layout
   * - Top, own cells
     - 52,967, 10,933 flops, synthesized (50,000 planned)
     - 52,967 + 12,000 + 4,000 + 4,000 + 2,000, about 75,000
   * - Engine
     - 8 x 25,720 + 52,967 = 258,727
     - 8 x 39,000 + 75,000 = 387,000

The planned sizes of the specification are 74,000 cells for the slice and 70,000 for the own cells of the top, twice the first estimates, and a synthesized netlist may hold 1.5 times its planned size (111,000 and 105,000 cells). The slice at six banks stays well inside this. The top estimate of about 75,000 is 7% above its planned size but well inside 105,000, because the crossbar, the allocator, the lane and spine registers and the hash all grow with the bank count. SLVT cells may be at most 25% of the cells of a level, and LVT is used elsewhere.

Bank count
~~~~~~~~~~

The sizing parameter is ``BANKS_PER_SLICE`` in ``cce_pkg``, accepted from 2 to 6 at 128 groups a bank, and it is set to 6. All widths follow from it, and the slice is instantiated without parameter overrides. The plan expects a slice of about 37,000 cells. Trial synthesis at four banks gave 25,720 cells a slice (7,505 flops, 178 clock gates) and 52,967 at the top (10,933 flops), and a bank synthesized alone gave 6,657 cells (1,745 flops), as the runs record *Trial synthesis and the bank count* gives. Each further bank adds about 6,650 cells to the slice.

.. list-table::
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

Six banks are the nearest to the plan's size within the accepted range. The engine then holds 48 banks, 6,144 groups and 96 SRAMs. At a bank count that is not a power of two the bank is (8 hash bits x banks) >> 8, so the hash is widened to a 24-bit CRC that gives the slice, bank and index fields bits of their own. At six banks the 256 values of h[20:13] fall 43, 43, 42, 43, 43 and 42 times on banks 0 to 5, and bank numbers 6 and 7 are never used.

Latency
~~~~~~~

A fast decrease counts 14 register stages from the acceptance edge of the mark to the register that drives ``rate_valid``, against a limit of 16. The limit holds for a mark that meets no queue, and *Provins-CCE interface*, section Latency, defines the count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Cycle at whose end it is loaded
   * - Port register
     - west column
     - 0 (acceptance)
   * - Window
     - west column
     - 1
   * - Grant
     - west column
     - 2
   * - Lane
     - west column
     - 3
   * - Spine
     - spine
     - 4
   * - Ingress FIFO
     - slice
     - 5
   * - I
     - bank
     - 6
   * - R
     - bank
     - 7
   * - M
     - bank
     - 8
   * - X1
     - bank
     - 9
   * - X2, update queued
     - bank
     - 10
   * - Slice output
     - slice, east end
     - 11
   * - Strip
     - top
     - 12
   * - Output
     - east column
     - 13, so ``rate_valid`` is 1 in cycle 14

A scan step of the same group in R adds one cycle (rule 2), which gives 15 and leaves one cycle of margin. A cycle in which the mark waits is given to a due scan step (rule 4). No second scan step can then delay it on an idle engine with ``scan_interval`` of 1 or more.

At the onset of congestion every group is quiet, and each slice receives two records a cycle but sends one update a cycle. The fast decreases outnumber the updates that leave until half of the 768 groups of the slice have been marked, which takes about 384 x ln 2 = 266 cycles. By then 384 decreases have been made and 266 sent, a backlog of about 118, so the last decreases of the onset leave about 130 cycles after their marks. Rule 3 keeps this backlog in the FIFOs and windows as marks that have not yet issued, and no update is lost. The workload run reports this loaded latency.

Throughput and credits
~~~~~~~~~~~~~~~~~~~~~~

The engine must accept at least 99% of an offered 16 records a cycle, 15.84, on uniformly hashed keys with the reset values of ``SCAN``, ``ALPHA_PERIOD`` and ``RATE_PERIOD``, over a steady window after the onset. An abstract queueing model of the windows, the allocator and the credits at full load and four banks a slice accepts 15.91. With one lane per bank and no fallback it accepts 12.4, and with two lanes and no fallback 15.5, because several ports often want one bank in the same cycle. Six banks spread the same load over 48 banks, so two ports want one bank less often.

With ``RATE_PERIOD`` at 0, so that every scan visit sends an update, the engine accepts 15.98 records a cycle at the reset ``scan_interval`` of 7 and 15.79 at 3, measured over 2,048 cycles from 4,096 cycles after the load starts (testbench runs ``window`` and ``scan``, seed 1). At 3 the update queues stay full, the visits of a group come up to about 1,650 cycles apart instead of 512, and a fast decrease leaves up to about 320 cycles after its mark.

At full load each bank receives 16/48 = 0.33 records a cycle, and 0.34 in the banks that take 43 of the 256 hash values. With the scan at the reset ``scan_interval`` of 7, a bank is busy in 0.333 + 0.125 = 46% of its cycles.

The credit loop, from a grant through the lane, spine, FIFO, issue, credit output and credit return registers back to the counter, is about nine cycles. With up to two credits held back by the grant thresholds, 14 credits over nine cycles allow 1.56 records a cycle into a bank, which is above the one operation a cycle that a bank can issue. The credits limit only a bank that is already full.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
     - Margin
   * - Logic in one cycle, after uncertainty, clock-to-output and setup
     - about 650 ps at 769 ps, about 620 ps at 740 ps
     -
   * - Allocator loop (window, requests, arbiter, choice, window update)
     - about 560 ps of logic, SLVT where needed
     - about 90 ps, 60 ps after the ECO
   * - Merge (registered match bits, 3:1 select, 16-bit saturating add)
     - about 350 ps
     - about 300 ps
   * - SRAM read into the register next to the macro
     - 218 ps + 10% = 240 ps, about 295 ps with wire and setup
     - about 470 ps of the 769 ps period
   * - Lane register to spine register, west column to slices 3 and 7
     - 60 + 3 x (146 + 12) = 534 um across, about 580 um with the vertical runs, at 0.6 ps/um with repeaters, about 350 ps
     - about 300 ps

In trial synthesis at four banks the latest path of the top ran through the window and allocator logic and met 769 ps with 1 ps to spare, by the estimate of the layout that synthesis makes and with a raised derate. At six banks the loop decodes 48 banks instead of 32, and the synthesis at six banks has to confirm it.

Top port budgets
~~~~~~~~~~~~~~~~

The budgets of the top are the specification's limits. Delays count from the mean clock arrival at the port registers, with a ``BUFx4_ASAP7_75t_L`` driving each input and a load of 5 fF on each output. All minimum delays are 0. The last two columns give what is left inside the top for the path between the pin and its register after the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay
     - Output delay
     - Left at 769 ps
     - Left at 740 ps
   * - Marks
     - ``mark_valid``, ``mark_data`` in, ``mark_ready`` out
     - 40%, 308 ps (296 ps at 740 ps)
     - 40%, 308 ps (296 ps)
     - 438 ps
     - 421 ps
   * - Rate updates
     - ``rate_ready`` in, ``rate_valid``, ``rate_data`` out
     - 45%, 346 ps (333 ps at 740 ps)
     - 45%, 346 ps (333 ps)
     - 400 ps
     - 384 ps
   * - APB
     - ``apb_*``
     - 50% of 10 ns, 5,000 ps
     - 50%, 5,000 ps
     - 4,700 ps
     - 4,700 ps
   * - Other ports in ``func``
     - ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``, ``presetn``
     - 50% of their clock
     - 50% of their clock
     - 361 ps on ``clk``
     - 347 ps on ``clk``
   * - Every port in ``shift``
     - all
     - 50% of 10 ns
     - 50% of 10 ns
     - 4,700 ps
     - 4,700 ps

The resets go only into synchronizers. The constraints therefore also bound them with a maximum delay, as asynchronous inputs.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The project sets the budgets of the slice in its own constraints. Each slice port meets a register of the top placed next to it, and its budget is the share of the period that the path spends outside the slice. Delays count from the mean clock arrival at the registers of the slice, and all minimum delays are 0. The last column gives what is left inside the slice after the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay
     - Output delay
     - Left at 769 ps
   * - Lanes
     - ``mark_valid``, ``mark_data``
     - 30%, 231 ps
     -
     - 515 ps
   * - Credits
     - ``mark_credit``
     -
     - 40%, 308 ps
     - 438 ps
   * - Rate updates
     - ``rate_ready`` in, ``rate_valid``, ``rate_data`` out
     - 30%, 231 ps
     - 30%, 231 ps
     - 515 ps
   * - Configuration and slice number
     - ``cfg_valid``, ``cfg_addr``, ``cfg_data``, ``slice_id``
     - 40%, 308 ps
     -
     - 438 ps
   * - Group read
     - ``dbg_req_*`` in, ``dbg_rsp_*`` out
     - 40%, 308 ps
     - 40%, 308 ps
     - 438 ps
   * - Reset
     - ``rst_n``
     - 40%, 308 ps
     -
     - 438 ps
   * - Scan enable in ``func``
     - ``scan_en``
     - 50%, 385 ps
     -
     - 361 ps
   * - Scan chains in ``func``
     - ``scan_in`` in, ``scan_out`` out
     - 75%, 577 ps
     - 75%, 577 ps
     - 169 ps
   * - Every port in ``shift``
     - all
     - 50% of 10 ns, 5,000 ps
     - 50% of 10 ns, 5,000 ps
     - 4,700 ps

The lanes and the rate stream take the smallest share, because the spine registers of the top abut the west edge and its strip register sits just outside the east edge. The credits go to the credit registers in the spine, and the configuration, the group reads and ``slice_id`` are broadcast along the spine. The reset has the same share, which leaves the slice room for its own reset buffer tree. The scan chains leave three quarters of the period to the top, because the first and last flops of a chain stand next to their pins while the top runs a long wire to them from its south edge.

The constraints of the slice name no driving cell, because its timing views are written from them and the top times its own drivers into those views. Every input has a transition of 20 ps instead and every output a load of 5 fF. A ``BUFx4_ASAP7_75t_L`` driver is added on the inputs only when the slice is signed off alone.

Pins and wires
~~~~~~~~~~~~~~

Pins on a vertical edge use a horizontal layer and pins on a horizontal edge a vertical one. The table places one pin on every other track of M4 (west and east edges) or M5 (south edges), both at a pitch of 48 nm, which gives 96 nm a pin.

.. list-table::
   :header-rows: 1

   * - Level and edge
     - Ports
     - Pins
     - Length at 96 nm
     - Length available
   * - Slice, west
     - lanes (12 x 32), credits (6)
     - 390
     - 37.4 um
     - 86.4 um below the SRAM band
   * - Slice, east
     - rate stream
     - 50
     - 4.8 um
     - 86.4 um below the SRAM band
   * - Slice, south
     - configuration (37), group read (46), ``slice_id`` (3), clock and reset (2), scan (25)
     - 113
     - 10.8 um
     - 146 um
   * - Top, west
     - marks (16 x 98)
     - 1,568
     - 150.5 um
     - 356 um
   * - Top, east
     - rate streams (8 x 50)
     - 400
     - 38.4 um
     - 356 um
   * - Top, south
     - APB (86), ``pclk`` and ``presetn`` (2), ``clk`` and ``rst_n`` (2), scan (231)
     - 321
     - 30.8 um
     - 710 um

The lanes of slices 0 and 4 enter their west edges straight from the west column. The spine at its west end carries the signals of the other six slices.

.. list-table:: Spine at its west end
   :header-rows: 1

   * - Signals
     - Arithmetic
     - Wires
   * - Lanes, 31 bits and a valid
     - 6 slices x 12 x 32
     - 2,304
   * - Credits
     - 6 x 6
     - 36
   * - Group read request valid, response valid and data
     - 6 x 34
     - 204
   * - Group read address, shared
     -
     - 12
   * - Configuration broadcast, shared
     -
     - 37
   * - Reset
     -
     - 1
   * - Total
     -
     - 2,594

Across 84 um the spine has 2,177 tracks on M2 (seven to a 270 nm row), 1,750 on M4 and 1,312 on M6, 5,239 in all, so the signals take 50% of them. At the earlier width of 60 um they would take 69%. The strips and channels are lighter. The north strip of 12 um has 748 horizontal tracks on M2, M4 and M6 and carries at most three streams (150 wires), and each channel of 12 um has 770 vertical tracks on M3, M5 and M7 and carries one stream of 50 wires.

Reference model and testbench
-----------------------------

The reference model in ``model/`` is written in SystemVerilog from *Provins-CCE interface*, at transaction level. It computes the hash bit by bit from the serial rule, keeps words A and B of all 6,144 groups, applies the rate law to marks and scan visits, and holds the configuration registers, the group-read word layout and the encoding of rate updates.

The top-level testbench in ``tb/`` (top module ``cce_tb``) is self-checking and is written from the specification, independently of the RTL. It drives all 16 mark ports, the eight streams and APB, checks every update against the model, and reads the design only at its ports. Each run has a watchdog, prints a line per phase, and ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the reason. It also runs on the netlists, from random start states and from all ones, and judges no output before the resets have acted.

To keep the model exact, the runs give every group a single queue value, so that the order of marks within a cycle does not matter. They keep ``ALPHA_PERIOD`` and ``RATE_PERIOD`` at their reset values wherever only marks should change the rate, and in the scan run they send the marks of a group just after its timer update, well inside its next period.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it covers
   * - ``workload``
     - 16 records a cycle on uniform random keys, past the onset. Prints ``FIGURE records_per_cycle`` over a steady window of at least 1,500 cycles and the largest and mean loaded fast-decrease latency, and gives the activity for power.
   * - ``latency``
     - Single marks into an idle engine, in every slice and bank, some meeting a scan visit of their group. Prints ``FIGURE fast_decrease_cycles``, the largest latency seen.
   * - ``collide``
     - Marks of one group 1 to 6 cycles apart, from one port and from several, with the scan meeting them at each distance. Checks the updates and, by group read, the final words.
   * - ``core_reset``
     - A core reset alone in mid-traffic with a non-default configuration, a 6-cycle ``rst_n`` pulse, a second reset during the resend pass, and a mark and an APB access in the first cycle after a reset.
   * - ``apb_reset``
     - An APB reset alone in mid-traffic, and an access in the first ``pclk`` cycle after it.
   * - ``held_rate``
     - ``rate_ready`` held low for 500 cycles in mid-traffic, with a scan update and a fast decrease of one group behind it. No update is lost or repeated, the order of each group is kept, and once the held queues fill, the mark ports stop and later start again.
   * - ``group_read``
     - Group reads of a group that is being marked, whose four words must come from one state, and error responses on unmapped addresses and on writes to group state.
   * - ``dither``
     - A non-zero ``DITHER`` mask with short periods. The timer updates of different banks must come at different intervals, and the rates must still match the model.
   * - ``scan``
     - Short equal periods with ``DITHER`` at 0. Increases through the fast-recovery, additive and hyper stages, timer decreases with the EWMA of alpha, and one decrease per period for a group that is marked continuously. Then 0.05 records a port and cycle, from a core reset through the first round of visits at ``scan_interval`` 4, and at ``scan_interval`` 3 with both periods 0 after two rounds: every record must be taken within 200 cycles of being offered, and every fast decrease must leave within 200 cycles of its mark. Last, the full load at ``RATE_PERIOD`` 0 and ``scan_interval`` 3, which prints ``FIGURE records_per_cycle_rate_period_0_scan_3``.
   * - ``hot_group``
     - From the core reset at ``scan_interval`` 3, bank s of slice s (s from 0 to 5) gets a mark in every slot, on groups at the end of the bank that the scan reaches last. Each busy bank's first scan update must leave within 48 cycles of ``mark_ready`` rising: 16 for the credits, 2 x (``scan_interval`` + 1) until two steps are due, 8 from issue to ``rate_valid`` and 16 for the slice's stream. Then all 16 ports mark one group for a long time. The scan of its bank and an APB read of the group must complete, and every byte must be counted.
   * - ``apb``
     - Read and write of the ten registers, reset values, ``STATUS``, and error responses on unmapped addresses and on writes to ``STATUS`` and to group state.
   * - ``window``
     - Runs of records for one crowded bank, with groups of two marks in other banks, on every port. Then the full load at ``RATE_PERIOD`` 0 with the other registers at reset, which prints ``FIGURE records_per_cycle_rate_period_0``.

Besides the testbench, short scripts of the project cover a scan shift simulation through every chain, a four-state simulation in which no control output is unknown after reset, flat timing across both levels, and a floorplan check of utilization, keep-outs, pin sides, macro orientation, channel width, scan chains and routing layers.
