Routed-level checks, flow gate and flat timing
==============================================

These checks are the project's own and run in CI on the routed databases of both levels. Each was first run on the working tree of commit 76307b5 (``make final-checks eq-final flat-timing gate``, run route-2 of the runs table), and the flat timing again after commit a0c8515, which takes its port budgets from the top's own registers.

``final-checks`` reads each level's final database with its extracted parasitics at SS, once for each mode, and writes ``reports/final_checks_MODE.rpt``: constraints that match nothing (every ``not found`` or empty match of the mode's SDC), unconstrained endpoints (inputs that drive nothing are set apart as unread), nets that are not fully routed, supply pins and grids that are not connected, and the SLVT share. The flow gate (``scripts/flow_gate.py``) judges these, the setup and hold slack of the final timing report, the global route overflow and the router's violations with fill in place against ``signoff/pending``. It also fails on a pending row under which nothing fails.

Flat timing (``scripts/flat_timing.py``) times the routed top with all eight slices' netlists and parasitics in place (550,889 leaf cells), one session for each mode and corner, SS and FF, about 25 s and 2.4 GB each.

Seen to fail
------------

The gate was run on a copy of the routed slice in which one signal net's wire was destroyed and one cell's VDD pin disconnected, with two lines added to the slice's functional SDC (an input delay on a port that does not exist and a case value on ``clk``). It failed with exit code 1:

.. code-block:: text

   FAIL     cce_slice_func_unmatched_constraints: 1 constraints match nothing, and signoff/pending does not list it
   FAIL     cce_slice_func_unconstrained_endpoints: 23097 unconstrained endpoints, and signoff/pending does not list it
   FAIL     cce_slice_unrouted_nets: 1 unrouted nets, and signoff/pending does not list it
   FAIL     cce_slice_unconnected_supplies: 1 unconnected supply pins or grids, and signoff/pending does not list it

Flat timing was run on a copy in which the slice's SPEF was cut short at 20 MB. Every session stopped and the script failed with exit code 1:

.. code-block:: text

   flat: func SS: session failed (Error: flat_timing.tcl, 109 flat: read_spef -path u_slice_0 build/cce_slice/final.spef failed: STA-1670)
   flat: FAIL (0 items, 4 sessions)

Flat port budgets
-----------------

The first flat run failed hold at FF by 16.5 ps on 939 endpoints, all behind input ports (``mark_valid[8]`` into a clock gate's enable, for one). The constraints count port delays from the mean clock arrival at the level's registers. At the top level the slices are blocks, so the mean is over the top's own registers, while flat timing counted the slices' 98,000 registers too and took a reference register 50 ps earlier. With the slices' registers left out while the constraints are read, the flat figures agree with the top level's.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Before: setup / hold (ps)
     - After: setup / hold (ps)
   * - func, SS
     - -17.23 / +7.57
     - -10.54 / +24.78
   * - func, FF
     - +127.79 / -16.52
     - +127.71 / +6.40
   * - shift, SS
     - +612.58 / +7.57
     - +612.58 / +24.78
   * - shift, FF
     - +690.93 / -16.52
     - +690.93 / +6.40

What was not checked: the flat run reads the slices' netlists as written by the router, so it times the same layout as the sign-off command but through the router's own timer, and it does not check slew or capacitance.
