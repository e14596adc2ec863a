# Top routing

source flow/cce_top/setup.tcl
set block_libs [list [slice_lib $slow_corner]]
set repair_corners {SS FF}
set routing_adjustment 0.25
set upper_routing_adjustment 0.10
set hold_margin 5

# Scan enable tree
# The functional constraints hold scan_en, so repair gives its tree no slew. In route-4 a
# BUFx2 drove 39 scan enables at 348 ps in sign-off, over the 320 ps limit. Its buffers are
# upsized until each net has 12% of the limit in hand.
set held_tree_ports {scan_en}
set held_tree_slew 280

# Setup repair on the global routes took the SLVT share from 17% to 26%, and many of those
# cells sit on paths with slack to spare. After that repair, every SLVT cell that keeps 25 ps
# or more goes back to LVT. Detailed routing has given back 20 to 40 ps on these paths.
set slvt_recovery_slack 25

# The repairs on extracted routes take more SLVT again, so the share is brought back under the
# specification's quarter at the end, from the cells with the most slack.
set slvt_max_percent 24.5

# Price of speed
# The top has about five times its cells' area free. At the repairs' default price of area,
# setup repair on the global routes stopped at -9.7 ps with room left, and the routed top
# ended at -1.5 ps. Letting the repairs spend up to 10% of area for 1% of the period took it
# to +21.3 ps (run route-4, with the margins of the route stage).
set repair_area_price 10

# Setup margins
# The sign-off command extracts its own parasitics and read the top's setup 6.7 ps worse
# than the flow's final timing (route-3: +8.7 ps in the flow, +2.0 ps in signoff-top-2).
# Repair on the global routes aims 10 ps past zero and repair on the extracted routes 15 ps.
set global_route_setup_margin 10
set routed_setup_margin 15

source flow/lib/route.tcl
