# ECO stage

source flow/lib/floorplan.tcl
source flow/lib/report.tcl

# Read the database
# The edit script comes from ECO, and the database from ECO_FROM (default cts).
set edits $::env(ECO)
set from cts
if {[info exists ::env(ECO_FROM)]} {
  set from $::env(ECO_FROM)
}
read_db $level_dir/$from.odb
foreach lib [concat [corner_libs $slow_corner] $sram_lib $block_libs] {
  read_liberty $lib
}
read_sdc $sdc_func
set_dont_use $dont_use
source $rc_script
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
if {$from ne "place"} {
  set clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
}

# Apply the edits
# Cells that the edits leave as they were keep their places, so that only new and resized
# cells move.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
}
puts "eco: applying $edits to $from"
source $edits
set block [ord::get_db_block]
set locked {}
dict for {name master} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [expr {[dict size $before] - [llength $locked]}] cells changed or removed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Report and save
estimate_parasitics -placement
write_timing_report $report_dir/eco_timing.rpt $slow_corner [expr {$from eq "place" ? "ideal" : "propagated"}]
save_stage eco
