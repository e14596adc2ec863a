# Top placement

source flow/cce_top/setup.tcl
set block_libs [list [slice_lib $slow_corner]]
set place_density 0.65

# The drop is judged from the bumps that the floorplan wrote, and each slice draws the power
# that its own placement estimated.
source flow/lib/report.tcl
set ir_sources [list bumps $report_dir/bumps.txt]
set ir_block_powers [dict create cce_slice [block_power build/cce_slice/reports/place_ir.rpt]]

# Scan chains
# Fifteen chains on clk and one on pclk. A synchronizer's first stage (the register meta
# of cce_sync) must not end a chain, or its output would leave through scan_out.
set scan_domains {{clk 80 15} {pclk 95 1}}
set scan_excluded_ends {*.meta}

source flow/lib/place.tcl
