# Top placement

source flow/cce_top/setup.tcl
set block_libs [list [slice_lib $slow_corner]]

# Spread the spine's logic
# The top's own cells fill about an eighth of the area beside the slices, and the spine's
# west end and the channel mouths carry the lanes of six slices. At a density of 0.65 the
# crossbar packed the spine above the second column, and global routing overflowed there
# and in the channels on each side of it.
set place_density 0.55
set place_routability 1

# The drop is judged from the bumps that the floorplan wrote, and each slice draws the power
# that its own placement estimated.
source flow/lib/report.tcl
set ir_sources [list bumps $report_dir/bumps.txt]
set ir_block_powers [dict create cce_slice [block_power build/cce_slice/reports/place_ir.rpt]]

# Scan chains
# The open chains of the netlist hold the clk flops first and the pclk flops last. A
# synchronizer's first stage (the register meta of cce_sync) must not end a chain, or its
# output would leave through scan_out.
set scan_domains {clk pclk}
set scan_excluded_ends {*.meta}

# The pins of the top's own chains move on M5 to the south edge below their flops, which
# spread from the west column to the east column.
set scan_pin_layer M5

# Price of speed
# The top has about five times its cells' area free. At the repairs' default price of area,
# setup repair on the global routes stopped at -9.7 ps with room left, and the routed top
# ended at -1.5 ps. Letting the repairs spend up to 10% of area for 1% of the period took it
# to +21.3 ps (run route-4, with the margins of the route stage).
set repair_area_price 10

source flow/lib/place.tcl
