# Block views after the timing ECO

set level $::env(LEVEL)
set corner $::env(CORNER)
source flow/eco/$level.tcl
source flow/lib/floorplan.tcl

# Read the finished block at one corner only
# With several corners loaded, every view would take the slow corner's clock-to-output.
read_db $level_dir/final.odb
foreach lib [concat [corner_libs $corner] $sram_lib] {
  read_liberty $lib
}
set clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
read_spef $level_dir/final.spef
read_sdc $sdc_func
set_propagated_clock [all_clocks]
file mkdir $view_dir

# Write the abstract
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: wrote $view_dir/$design.lef"
}

# Write the timing model
# The block's constraints name no driving cell, so the model's arcs start at the ports.
report_clock_latency
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "views: wrote $view_dir/${design}_$corner.lib"
