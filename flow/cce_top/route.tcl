# Top routing

source flow/cce_top/setup.tcl
set block_libs [list [slice_lib $slow_corner]]
set repair_corners {SS FF}
set routing_adjustment 0.25
set upper_routing_adjustment 0.10
set hold_margin 5

# Setup repair on the global routes took the SLVT share from 17% to 26%, and many of those
# cells sit on paths with slack to spare. After that repair, every SLVT cell that keeps 25 ps
# or more goes back to LVT. Detailed routing has given back 20 to 40 ps on these paths.
set slvt_recovery_slack 25

# The repairs on extracted routes take more SLVT again, so the share is brought back under the
# specification's quarter at the end, from the cells with the most slack.
set slvt_max_percent 24.5

source flow/lib/route.tcl
