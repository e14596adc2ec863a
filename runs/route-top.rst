First routing of the top
========================

Run route-top-1 took the top through clock tree, routing, fill and GDS on a clone of the flow of commit 1eb07b7, with the slice's views from its routed database. The route and finish stages were run with the commands that make uses, outside make. The sign-off command was not run on the result.

.. list-table::
   :header-rows: 1

   * - Figure
     - First clean route
     - After setting the reset inputs aside during repair
   * - Setup WNS / TNS at SS, extracted
     - -357 ps / -71.7 ns
     - -370 ps / -4.65 ns
   * - Worst setup path off the reset inputs
     - about -131 ps
     - -52 ps (``u_window`` grant and same-bank registers)
   * - Hold WNS at FF
     - +3.8 ps
     - +3.5 ps
   * - Router violations, antenna
     - 0, 0
     - 0, 0
   * - Cells (no fill or taps), SLVT
     - 135,385, 23.0%
     - 128,388, 25.3%

The first detailed route stopped at 3,682 violations along y = 139 and 223 um. The slice's abstract carries M4 to M6 blockages that overhang its outline by 17 nm, and every wire of the top into the slice's pins on its south edge crossed them. Clipping the M5 and M6 blockages of the abstract to the outline took the count to 0. That clip is not committed, because the slice has 12 nm of real M5 supply via landings below its outline; the lasting fix keeps every shape of the slice inside its outline.

The worst endpoints are the first flops of the two reset synchronizers behind ``rst_n``. Their input delay counts from the mean clock arrival at the registers, about 600 ps after the tree, while their one-period bound ignores clock latency, so no layout can meet it. The bound has to count from the same point as the budget. This is a constraint fault and is fixed in the constraints, not by setting the paths aside.

Other figures: global route left 6,417 tracks of overflow over 5,287 gcell edges against the adjusted capacity (the tightest at 121%), the clock reaches the top's own registers at 567 to 614 ps at SS and the slices' clock pins at 327 to 361 ps, the static drop from the bumps is 1.90% (VDD) and 2.11% (VSS) at 0.63 V with each slice drawing 150 mW, and the ``scan_en`` buffers placed before the tree show up to 2.9 ns of slew against the 320 ps limit. The SLVT share of 25.3% is just over the limit of 25%.

Route took 4 min 10 s and 5.2 GB, the GDS about 1 minute; the routed DEF is 477 MB and the GDS 532 MB.
