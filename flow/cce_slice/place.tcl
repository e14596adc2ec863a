# Slice placement

source flow/cce_slice/setup.tcl
set block_libs {}
set place_density 0.65

# The top feeds every M6 pin of the slice, so the drop is judged from the pins.
set ir_sources pins
set ir_block_powers {}

# Scan chains
# Ten chains on clk. The slice has no synchronizer, so any flop may end a chain.
set scan_domains {{clk 0 10}}
set scan_excluded_ends {}

source flow/lib/place.tcl
