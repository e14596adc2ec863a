First full sign-off of the slice
================================

Run signoff-slice-1 ran the whole sign-off command on the routed slice (``make THREADS=4 gds-slice views-slice``, then ``signoff run signoff/cce_slice.toml -j 4``) on the working tree of commit 8030337, before the fix of commit 1345e0a. It ended SIGNOFF FAIL after 35 minutes: 19 checks passed and 9 failed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      0 of 12 items passed
     error final/build: yosys exited with 1: .../layout/final.v:202244: ERROR: Cannot add cell
     `\scan_enable_buffer_0_0' because a signal with the same name was already created
   SIGNOFF FAIL cce_slice (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
   crossings, power, ir, parasitics, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (worst over modes and corners)
     - +16.2 ps
   * - Hold slack
     - +7.0 ps
   * - Clock skew, mean latency
     - 41.8 ps, 213.0 ps
   * - Utilization, placed cells
     - 67.1%, 51,005
   * - Router and DRC violations
     - 0 and 0 (30,244 markers of the kind that stock blocks also have)
   * - Line and branch coverage
     - 99.3% and 98.0%
   * - Mutants drawn over the slice's modules
     - 90% and 90% in control logic

Eight of the nine failures come from one fault: the scan stage named each buffer of the ``scan_en`` tree and its output net alike, and the netlist reader of the sign-off command refuses a cell and a net of one name, so every check that reads the final netlist (gatesim, equiv, rtl, structure, crossings, power, ir, parasitics) could not run. Commit 1345e0a names the nets apart. The ninth, record, fails because no ``runs/signoff.csv`` has been recorded yet. The run was not repeated after the fix, so the checks behind the netlist have not been judged.
