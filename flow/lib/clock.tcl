# Clock tree stage

source flow/lib/floorplan.tcl
source flow/lib/report.tcl

# Read the placement
read_db $level_dir/place.odb
foreach lib [concat [corner_libs $slow_corner] $sram_lib $block_libs] {
  read_liberty $lib
}
read_sdc $sdc_func
set_dont_use $dont_use
source $rc_script
file mkdir $report_dir
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Build the tree
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Read the constraints again, so that port budgets count from the built tree
set clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Repair setup and hold
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Write the reports
estimate_parasitics -placement
report_clock_skew
write_timing_report $report_dir/clock_timing.rpt $slow_corner propagated
write_area_report $report_dir/clock_area.rpt

# Save the tree
save_stage cts
