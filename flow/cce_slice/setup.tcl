# Slice settings

source flow/lib/setup.tcl

# Design
set design cce_slice
set blocks {}
set macros [list $sram_name]

# Files
set level_dir build/cce_slice
set netlist $level_dir/synth/cce_slice.v
set sdc_func constraints/cce_slice.func.sdc
set sdc_shift constraints/cce_slice.shift.sdc
set report_dir $level_dir/reports
set view_dir $level_dir/views

# Routing
# The slice routes on M1 to M6 and brings its supply up to M6 pins, where the top's M7 straps land.
set min_routing_layer M1
set max_routing_layer M6
