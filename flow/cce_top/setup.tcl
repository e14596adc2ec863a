# Top-level settings

source flow/lib/setup.tcl

# Design
# The top places the slices as hard macros, so synthesis leaves cce_slice as a black box.
set design cce_top
set blocks {cce_slice}
set macros {cce_slice}

# Files
set level_dir build/cce_top
set netlist $level_dir/synth/cce_top.v
set sdc_func constraints/cce_top.func.sdc
set sdc_shift constraints/cce_top.shift.sdc
set report_dir $level_dir/reports

# Slice views, written by the slice's views stage
set slice_lef build/cce_slice/views/cce_slice.lef
proc slice_lib {corner} {
  return build/cce_slice/views/cce_slice_$corner.lib
}

# Routing
# Signals route on M1 to M7, and M8 and M9 carry only the power mesh.
set min_routing_layer M1
set max_routing_layer M7
