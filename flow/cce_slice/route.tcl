# Slice routing

source flow/cce_slice/setup.tcl
set block_libs {}
set repair_corners {SS FF}
set routing_adjustment 0.25
set upper_routing_adjustment 0.10
set sram_edge_pin rclk
set sram_pin_keepout 0.1

# Hold is repaired 4 ps past the clock stage's margin, because extracted wires take about
# 2 ps from the shortest paths and sign-off's port drivers another 2.
set hold_margin 14

source flow/lib/route.tcl
