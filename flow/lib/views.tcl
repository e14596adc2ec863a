# Block views

set level $::env(LEVEL)
set corner $::env(CORNER)
source flow/$level/setup.tcl
source flow/lib/floorplan.tcl

# Read the block at one corner only, because with several corners loaded every view takes
# the slow clock-to-output. STAGE picks a later database than the placement. Note that
# before the block's own tree the model's clk pin carries every register (about 2 pF).
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $level_dir/$stage.odb
foreach lib [concat [corner_libs $corner] $sram_lib] {
  read_liberty $lib
}
read_sdc $sdc_func
if {$stage ne "place"} {
  set clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
}
source $rc_script
estimate_parasitics -placement
file mkdir $view_dir

# Write the abstract
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: wrote $view_dir/$design.lef"
}

# Write the timing model
# The block's constraints name no driving cell, so the model's arcs start at the ports.
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "views: wrote $view_dir/${design}_$corner.lib"
