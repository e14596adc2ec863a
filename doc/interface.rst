Provins-CCE interface
=====================

This page gives what you see at the ports and registers of Provins-CCE, at the top level ``cce_top`` and at the hardened partition ``cce_slice``. It is written so that a testbench can be built from it alone. Sizes assume ``BANKS_PER_SLICE = 6``, the value set after trial synthesis: eight slices of six banks, 128 flow groups a bank, 6,144 groups and 96 SRAMs in all.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.30 GHz (769 ps). Every port below except the APB group is sampled or driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. It is synchronized in the core by two flops.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``. ``pclk`` may stop while ``presetn`` is high and no access is open. The core runs on, but after a core reset it becomes ready only once ``pclk`` runs, because the resend pass needs it.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous at the pin. It is synchronized in the APB domain by two flops.
   * - ``scan_en``
     - in
     - Scan shift enable. It must be 0 in functional mode.
   * - ``scan_in[114:0]``, ``scan_out[114:0]``
     - in, out
     - Scan chains. Chains 0 to 95 belong to the slices (chain 12s+k is chain k of slice s), chains 96 to 113 hold ``clk`` flops of the top and chain 114 holds ``pclk`` flops. In the RTL, ``scan_out`` is 0.

Mark ports
----------

There are 16 mark ports. Port p uses ``mark_valid[p]``, ``mark_ready[p]`` and ``mark_data[96p+95:96p]``. A record is transferred on a rising edge of ``clk`` where both ``mark_valid[p]`` and ``mark_ready[p]`` are 1. ``mark_ready`` comes straight from a flop. A sender may raise ``mark_valid`` before ``mark_ready`` and must then hold the record until it is taken.

.. list-table:: Mark record
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 95:24
     - ``key``
     - Flow key, 72 bits. Its CRC gives the flow group.
   * - 23:8
     - ``bytes``
     - Marked bytes, unsigned.
   * - 7:0
     - ``queue``
     - Egress queue that marked the packet.

``mark_ready`` is 0 while the core is in reset and for at least the first cycle after the synchronized reset ends. It stays 0 until every one of the 48 banks has returned its first credit since the reset, which a bank does only once it has initialized its SRAMs and the configuration is complete (see `Configuration delivery`_). All 16 ``mark_ready`` rise on the same edge. A record offered during that time simply waits.

Flow group hash
~~~~~~~~~~~~~~~

The flow group comes from a 24-bit CRC of the key. The CRC uses the polynomial 0x864CFB (x^24 + x^23 + x^18 + x^17 + x^14 + x^11 + x^10 + x^7 + x^6 + x^5 + x^4 + x^3 + x + 1, without the top term) in Galois form, starts from 0xFFFFFF, shifts the key in from bit 95 of the record down to bit 24, one bit per step, and has no final inversion or reflection. One step is:

.. code-block:: text

   feedback = state[23] ^ data_bit
   state    = {state[22:0], 1'b0} ^ (feedback ? 24'h864CFB : 24'h000000)

With h the state after the 72 steps, the group has three fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - slice, 3 bits
     - h[23:21]
   * - bank, 3 bits
     - (h[20:13] x 6) >> 8, so 0 to 5
   * - index, 7 bits
     - h[6:0]

The 13-bit group number is {slice, bank, index}. Bank numbers 6 and 7 are never used.

The reference model computes the CRC bit by bit from this rule, and the RTL computes all 72 steps in parallel.

Rate update ports
-----------------

There are eight rate streams. Stream s uses ``rate_valid[s]``, ``rate_ready[s]`` and ``rate_data[48s+47:48s]``, and carries the updates of slice s. An update is transferred on a rising edge where both ``rate_valid[s]`` and ``rate_ready[s]`` are 1. ``rate_valid`` and ``rate_data`` come from flops and stay unchanged until the update is taken. ``rate_ready`` goes straight into a flop. An update is transferred only on an edge where ``rate_ready`` is 1, and none is lost or repeated when ``rate_ready`` is held low for any time.

.. list-table:: Rate update
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:35
     - ``group``
     - Flow group, 13 bits.
   * - 34:15
     - ``rate``
     - New current rate, 20 bits.
   * - 14:7
     - ``queue``
     - Queue field of word A (the queue of the mark that caused the last fast decrease, 0 after initialization).
   * - 6:5
     - ``kind``
     - 0 increase, 1 timer decrease, 2 fast decrease. 3 is never sent.
   * - 4:0
     - ``stage``
     - Stage after the event (0 after a decrease), saturated at 31.

The updates of one group always leave in the order in which their bank made them. Updates of different groups, and of different slices, have no defined order.

APB port
--------

The APB port is an APB3 completer in the ``pclk`` domain: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[16:0]`` (byte address, bits 1:0 ignored), ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr``. Every access has at least one wait state: ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from flops and are valid in the cycle where ``apb_pready`` is 1. ``apb_pready`` is 0 while the APB domain is in reset. Writes with strobes are not supported (APB3 has none).

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00000 to 0x1FFFC, where ``paddr[13:11]`` (the bank field) is 0 to 5
     - group state
     - read
     - Word ``paddr[3:2]`` of flow group ``paddr[16:4]``, see `Group read`_.
   * - 0x1F800 to 0x1F824
     - configuration registers 0 to 9
     - read, write
     - See `Configuration registers`_. A read returns the value last written on APB (or the reset value). The block lies where bank 7 of slice 7 would be, which has no groups.
   * - 0x1F840
     - ``STATUS``
     - read
     - Bit 0 ``cfg_lost``: the core has lost its configuration and it is being sent again. Bit 1 ``core_reset``: the core is in reset. Bit 2 ``cfg_busy``: a configuration write is still on its way to the core. Other bits read 0.
   * - any other address, or a write to ``STATUS`` or to group state
     - none
     -
     - The access ends with ``apb_pslverr`` = 1. A read returns 0. A write changes nothing.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Bits that are not listed are read as 0 and ignored on write.

.. list-table::
   :header-rows: 1

   * - No.
     - Address
     - Name
     - Fields
     - Reset value
   * - 0
     - 0x1F800
     - ``SCAN``
     - [7:0] ``scan_interval``: a scan step falls due in each bank every ``scan_interval`` + 1 cycles. Use 3 or more under full load. With 0 a step is always due, so under load the scan takes every other slot. After a new value reaches the banks, the next step falls due within ``scan_interval`` + 1 cycles.
     - 0x0000_0007
   * - 1
     - 0x1F804
     - ``ALPHA_PERIOD``
     - [14:0] alpha timer period, in scan visits of the group.
     - 0x0000_7FFF
   * - 2
     - 0x1F808
     - ``RATE_PERIOD``
     - [14:0] rate timer (decrease period) period, in scan visits of the group.
     - 0x0000_7FFF
   * - 3
     - 0x1F80C
     - ``GAIN``
     - [3:0] ``alpha_shift`` (EWMA gain 2^-alpha_shift), [11:8] ``cong_shift`` (congestion sum scale).
     - 0x0000_0404
   * - 4
     - 0x1F810
     - ``RATE_AI``
     - [19:0] additive increase step.
     - 0x0000_0400
   * - 5
     - 0x1F814
     - ``RATE_HAI``
     - [19:0] hyper increase step.
     - 0x0000_2000
   * - 6
     - 0x1F818
     - ``RATE_MIN``
     - [19:0] rate floor.
     - 0x0000_0100
   * - 7
     - 0x1F81C
     - ``RATE_MAX``
     - [19:0] rate ceiling.
     - 0x000F_FFFF
   * - 8
     - 0x1F820
     - ``STAGES``
     - [5:0] ``fr_stages`` (fast recovery steps), [13:8] ``ai_stages`` (additive steps after them).
     - 0x0000_0505
   * - 9
     - 0x1F824
     - ``DITHER``
     - [14:0] dither mask, ANDed with the bank's PRBS on every timer reload.
     - 0x0000_0000

Configuration delivery
~~~~~~~~~~~~~~~~~~~~~~

An APB write to configuration register i updates the APB-side copy at once and marks register i pending. A sender in the APB domain takes pending registers in index order and moves each one to the core under a four-phase handshake (request and acknowledge levels, each synchronized by two flops, with the data held steady while the request is high). The core writes the register into each slice's copy through ``cfg_*``. A register written again while it is pending is sent once, with its newest value. A scan visit that is in a bank's pipeline when a register arrives can use the old value of some fields and the new value of others. ``STATUS.cfg_busy`` is 1 while any register is pending or on its way.

The core keeps one written bit for each of the ten registers, cleared by the core reset and set when the register arrives. ``cfg_lost`` is 1 while any written bit is 0. The APB side sees ``cfg_lost`` through a synchronizer. Whenever it is 1 and nothing is pending, the sender marks all ten registers pending again, so full passes repeat until every register has arrived after the last core reset. No bank returns credits or runs a scan step while ``cfg_lost`` is 1.

Rate law
--------

Each flow group has two 64-bit words, A and B. The engine keeps them in SRAM and changes them only as below. All arithmetic is on unsigned integers, and ``>>`` drops the low bits.

.. list-table:: Word A
   :header-rows: 1

   * - Bits
     - Field
     - Initial value
   * - 19:0
     - ``rate``, current rate
     - 0xFFFFF
   * - 39:20
     - ``target``, target rate
     - 0xFFFFF
   * - 49:40
     - ``alpha``, congestion estimate (1023 is 1.0)
     - 1023
   * - 55:50
     - ``stage``, increase steps since the last decrease (saturates at 63)
     - 0
   * - 63:56
     - ``queue``, queue of the mark that caused the last fast decrease
     - 0

.. list-table:: Word B
   :header-rows: 1

   * - Bits
     - Field
     - Initial value
   * - 15:0
     - ``cong_sum``, marked bytes since the last alpha event (saturates at 0xFFFF)
     - 0
   * - 31:16
     - ``byte_count``, marked bytes since the last decrease (saturates at 0xFFFF)
     - 0
   * - 46:32
     - ``alpha_timer``, scan visits left until the next alpha event
     - 0
   * - 61:47
     - ``rate_timer``, scan visits left until the end of the decrease period
     - 0
   * - 62
     - ``quiet``, the group had no mark in the last decrease period
     - 1
   * - 63
     - ``marked``, a mark other than a fast decrease has arrived in this decrease period
     - 0

A mark with ``bytes`` = b on a group does the following, and nothing else:

- ``cong_sum`` and ``byte_count`` each add b, saturating at 0xFFFF.
- If ``quiet`` is 1, the mark is a fast decrease. ``target`` takes the old ``rate``, ``rate`` becomes max(``rate`` - ((``rate`` x ``alpha``) >> 11), ``RATE_MIN``), ``stage`` becomes 0, ``queue`` takes the mark's queue, ``byte_count`` restarts at b, ``quiet`` becomes 0 and ``marked`` stays 0. An update of kind 2 is sent, always.
- If ``quiet`` is 0, ``marked`` becomes 1 and no update is sent.

A scan visit of a group does the following, in this order:

1. Alpha timer. If ``alpha_timer`` is 0, this is an alpha event: with C = min(``cong_sum`` >> ``cong_shift``, 1023), ``alpha`` becomes ``alpha`` + ((C - ``alpha``) >>> ``alpha_shift``) (an arithmetic shift of the signed 11-bit difference), ``cong_sum`` becomes 0 and ``alpha_timer`` is reloaded with ``ALPHA_PERIOD`` + (PRBS & ``DITHER``). Otherwise ``alpha_timer`` decreases by 1.
2. Rate timer. If ``rate_timer`` is 0, the decrease period ends: ``rate_timer`` is reloaded with ``RATE_PERIOD`` + (PRBS & ``DITHER``), and

   - if ``marked`` is 1, this is a timer decrease with the ``alpha`` of step 1: ``target`` takes the old ``rate``, ``rate`` becomes max(``rate`` - ((``rate`` x ``alpha``) >> 11), ``RATE_MIN``), ``stage`` becomes 0, ``byte_count`` becomes 0, ``marked`` becomes 0 and ``quiet`` stays 0. An update of kind 1 is sent.
   - if ``marked`` is 0, this is an increase: with s the old ``stage``, ``target`` becomes min(``target`` + ``RATE_AI``, ``RATE_MAX``) if ``fr_stages`` <= s < ``fr_stages`` + ``ai_stages``, min(``target`` + ``RATE_HAI``, ``RATE_MAX``) if s >= ``fr_stages`` + ``ai_stages``, and min(``target``, ``RATE_MAX``) otherwise (fast recovery). Then ``rate`` becomes min(max((``rate`` + ``target`` + 1) >> 1, ``RATE_MIN``), ``RATE_MAX``), ``stage`` becomes min(s + 1, 63) and ``quiet`` becomes 1. An update of kind 0 is sent, even when the rate has not changed.

   Otherwise ``rate_timer`` decreases by 1.

Both reloads in one visit use the same PRBS value. A reload is 15 bits wide, so a sum above 0x7FFF wraps. ``ALPHA_PERIOD`` and ``RATE_PERIOD`` set equal, with ``DITHER`` = 0, keep the two timers of every group in step, since both start at 0. Because both timers start at 0, the first visit of every group after initialization sends one update of kind 0 (with ``rate`` unchanged at 0xFFFFF if no mark came first).

Scan
~~~~

Each bank visits its groups in index order 0, 1, ..., 127, 0, and so on, one visit per scan step. A step falls due every ``scan_interval`` + 1 cycles. Due steps are issued in cycles where the bank has no mark to issue. When two or more steps are due, a step also takes the issue slot from marks, but only after max(``scan_interval``, 1) marks have issued in the bank since its last step. While two or more steps are due, a mark of the group to be visited next waits at the head of its bank's FIFO for that visit. So at ``scan_interval`` 3 or more the scan keeps its average rate while the bank issues in every cycle. When the rate updates outnumber what the stream carries, the scan slows down instead, and of the slots in which a mark waits with two or more steps due, the marks keep at least ``scan_interval``/(``scan_interval`` + 1) (a half at 0), or a half where the marks follow the scan pointer. At most three steps are held due, and a step that falls due while three are held is dropped. The n-th visit of a bank after a core reset (counting from 0) uses the PRBS state after 8(n + 1) steps, so dropped steps do not advance the PRBS. The bank's PRBS is a 15-bit LFSR (x^15 + x^14 + 1, Fibonacci; one step is state = {state[13:0], state[14] ^ state[13]}) that advances 8 steps at every scan step, using the same unrolled construction as the hash. The reloads of a visit use the state after that visit's eight steps. It starts from 0x4D2B XOR {``slice``, ``bank``, 9'h000} at every core reset, so every bank of the engine has its own sequence.

Initialization
~~~~~~~~~~~~~~

After a core reset every bank writes the initial values of both words into all 128 groups, in 128 cycles. It then returns its 16 credits to the top, once ``cfg_lost`` is also 0, and starts its scan. The initial values hold for every group after every core reset.

Group read
~~~~~~~~~~

A read of word w (``paddr[3:2]``) of group g (``paddr[16:4]``) returns bits 32w+31 to 32w of the 128-bit value {word B, word A}: word 0 is A[31:0], word 1 A[63:32], word 2 B[31:0] and word 3 B[63:32]. A read of word 0, or of any word of a group other than the one last latched in its slice, reads both words of the group in its bank as one operation and latches all 128 bits in the slice. Reads of words 1 to 3 of the latched group return the latch. So the four words read in order 0, 1, 2, 3 always come from one state of the group. The read is a bank operation, ordered with the marks and scan steps of its bank, so it sees every operation that the bank issued before it. It completes in some tens of ``clk`` cycles plus two synchronizer delays in each direction, and ``apb_pready`` stays 0 until then.

If the core is in reset, or ``cfg_lost`` is 1, when a group read starts, or either rises before the read ends, the read ends with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0 within a few ``pclk`` cycles. The core reset and ``cfg_lost`` count from the ``pclk`` cycle in which the APB side sees them. A read whose word reaches the APB side first completes, with the state before the reset. ``cfg_lost`` rises after every core reset and stays 1 for far longer than a ``pclk`` period, so even a core reset too short for the APB side to see ends an open read this way.

A core reset clears the latch. A read that ends with ``apb_pslverr``, or that an APB reset drops, may or may not leave its group latched.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Marks of one group from one port
     - Merged in the order the port took them.
   * - Marks of one group from different ports in the same or nearby cycles
     - The order is free. The first one merged into a quiet group is the fast decrease, and its queue goes into word A. All bytes are added.
   * - Marks of one group one or more cycles apart in one bank
     - Each mark sees every earlier operation of the group. No bytes are lost at any distance.
   * - A scan visit and a mark of one group
     - Either order, decided by the bank's issue stage. The result is exactly that of the two applied one after the other in that order, at any distance.
   * - A group read and marks or scan visits of the group
     - The read returns the state after every operation the bank issued before it and none after it.
   * - Records of several ports for one bank
     - The share of the bank that each port gets is free.
   * - Two lanes writing one ingress FIFO in one cycle
     - Both entries are kept, the lower lane first. Lane 1 of a bank can carry a record while lane 0 is idle.
   * - Credits
     - The top never sends a bank more records than it has free FIFO entries. Every issued entry returns one credit. The top grants a bank one lane only while it holds 3 or more credits and two lanes only while it holds 4 or more, which keeps the lane count out of the allocator's one-cycle loop, so up to two FIFO entries of a bank can stay unused.
   * - A held rate stream
     - Updates wait in the bank's queue and the slice. When the queue of a bank is full, that bank stops issuing marks and scan steps. Its FIFO then fills, the top stops granting to it, the windows fill with records for the held slice and, in time, every ``mark_ready`` falls. Nothing is lost. When ``rate_ready`` returns, the updates leave in order.
   * - Two banks of one slice with updates
     - One update leaves the slice per cycle. A bank whose oldest update is a fast decrease goes first, and banks otherwise take turns.
   * - An APB configuration write while a previous one of the same register is pending
     - Only the newer value is sent.

Latency
-------

A mark that meets no queue, accepted on the edge at the end of cycle 0, and that causes a fast decrease, gives ``rate_valid`` = 1 for its update in cycle 14 (14 register stages: port register, window, grant, lane, spine, ingress FIFO, I, R, M, X1, X2, slice output, top strip, top output). A scan visit of the same group that is already in the bank pipeline can add one cycle, so the largest latency on an idle engine is 15 cycles.

Resets
------

A core reset takes effect in the core 6 ``clk`` cycles after ``rst_n`` falls (two synchronizer flops and the registers that bring the reset to the slices and the top's own logic at the same edge), and ``mark_ready`` and ``rate_valid`` are 0 at the seventh rising edge of ``clk`` after ``rst_n`` falls and later. Transfers at earlier edges belong to the time before the reset. After ``rst_n`` rises, ``mark_ready`` stays 0 for at least the 128 cycles of SRAM initialization. An APB reset takes effect 3 ``pclk`` cycles after ``presetn`` falls. The ``STATUS`` bits pass two-flop synchronizers, and the first access after an APB reset waits until they have settled.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - APB domain
   * - Core reset alone (``rst_n`` low), in mid-traffic
     - Every queue, window, FIFO, credit and pipeline is emptied; records and updates in flight are dropped. ``mark_ready`` and ``rate_valid`` are 0 during the reset. After it, the banks initialize their SRAMs, ``cfg_lost`` becomes 1 and the configuration is sent again from the APB side. The engine accepts marks again once all of that is done.
     - Keeps its registers. ``STATUS.core_reset`` is 1 during the reset. A group read that is open ends with ``apb_pslverr``. Configuration writes made during the reset are delivered after it.
   * - APB reset alone (``presetn`` low), in mid-traffic
     - Keeps running with its configuration; no mark or update is lost. A configuration transfer that was on its way is either delivered whole or not at all. A group read that was open is dropped.
     - Registers return to their reset values, ``apb_pready`` is 0 during the reset. After it, the register file reads its reset values while the core keeps the values it last received, until software writes them again.
   * - First cycle after a reset ends
     - A mark offered in the first cycle after ``rst_n`` rises is not taken until ``mark_ready`` is 1; it is then taken exactly once.
     - An APB access started in the first ``pclk`` cycle after ``presetn`` rises completes normally.

After an APB reset during the resend pass that follows a core reset, each register in the core holds its value from before the APB reset or its reset value, until software writes it again.

Slice partition ``cce_slice``
-----------------------------

The top instantiates ``cce_slice`` eight times as ``u_slice_0`` to ``u_slice_7``. All its ports are on ``clk`` and all its flops reset synchronously from ``rst_n``, which is already synchronized at the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and synchronized core reset (active low, synchronous).
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, in, out
     - Scan. ``scan_out`` is 0 in the RTL.
   * - ``slice_id[2:0]``
     - in
     - Slice number, tied at the top. Goes into rate updates and the PRBS seeds.
   * - ``mark_valid[11:0]``, ``mark_data[371:0]``
     - in
     - Lanes 2b and 2b+1 feed bank b. Lane l is ``mark_data[31l+30:31l]``: index [30:24], bytes [23:8], queue [7:0]. A lane with ``mark_valid`` = 1 is written into the bank's ingress FIFO at that edge. The top sends only within its credits.
   * - ``mark_credit[5:0]``
     - out
     - ``mark_credit[b]`` is 1 for one cycle for each entry that bank b takes from its FIFO, and 16 times (one per cycle) after the bank has initialized and ``cfg_lost`` is clear.
   * - ``rate_valid``, ``rate_ready``, ``rate_data[47:0]``
     - out, in, out
     - The slice's update stream, as at the top. ``rate_valid`` and ``rate_data`` come from flops; ``rate_ready`` goes into flops only.
   * - ``cfg_valid``, ``cfg_addr[3:0]``, ``cfg_data[31:0]``
     - in
     - A configuration write, one cycle, to register ``cfg_addr`` of the slice's copy. The slice keeps its own ten written bits and its own ``cfg_lost``.
   * - ``dbg_req_valid``, ``dbg_req_addr[11:0]``
     - in
     - A group read request, one cycle: bank [11:9], index [8:2], word [1:0]. The top sends a new request only after the response to the last one.
   * - ``dbg_rsp_valid``, ``dbg_rsp_data[31:0]``
     - out
     - The response, one cycle, with the word.
