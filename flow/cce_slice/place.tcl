# Slice placement

source flow/cce_slice/setup.tcl
set block_libs {}
set place_density 0.65

# The top feeds every M6 pin of the slice, so the drop is judged from the pins.
set ir_sources pins
set ir_block_powers {}

# Scan chains
# Every open chain of the netlist holds clk flops. The slice has no synchronizer, and the
# pattern only guards a later one.
set scan_domains {clk}
set scan_excluded_ends {*.meta}

# The scan pins stay where the floorplan put them, next to the channel that the top takes
# down to its south edge.
set scan_pin_layer {}

source flow/lib/place.tcl
