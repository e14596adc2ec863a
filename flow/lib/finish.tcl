# Finishing stage

source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/layout.tcl

# Read the routes
read_db $level_dir/route.odb
read_repair_corners
set clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
file mkdir $report_dir

# Close the last misses on the extracted routes
# A level that sets closure_setup_margin gets one more routed repair before the fill. Like
# the timing ECO round, it only sizes cells, swaps Vt flavours and adds buffers, and it mends
# only hold ends that fail.
if {[info exists closure_setup_margin]} {
  if {![llength [info procs repair_routed]]} {
    error "finish: the tool hooks offer no repair_routed"
  }
  if {[info exists repair_area_price] && [llength [info procs set_area_price]]} {
    set_area_price $repair_area_price
  }
  set_dont_use $dont_use
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
  set start_count [llength [[ord::get_db_block] getInsts]]

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $report_dir/closure_start.spef
  read_spef $report_dir/closure_start.spef
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  write_corner_timing_report $report_dir/closure_start_timing.rpt propagated "extracted parasitics, before the closing repair"

  repair_routed $rcx_rules -0.01 $closure_setup_margin 1

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $report_dir/closure_repaired.spef
  read_spef $report_dir/closure_repaired.spef
  recover_slvt 1e9 $slvt_max_percent
  puts "finish: closing repair, $start_count instances before and [llength [[ord::get_db_block] getInsts]] after"
}

# Fill every row
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# Write the database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $level_dir/final.odb
write_def $level_dir/final.def
set physical_cells [concat $fill_cells $tap_cell]
write_verilog -remove_cells $physical_cells $level_dir/final.v
puts "finish: wrote $level_dir/final.odb, .def and .v"

# Check the wires again with the fill in place
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set violations [count_route_violations $report_dir/final_drc.rpt]
set antennas [check_antennas -report_file $report_dir/final_antenna.rpt]
puts "finish: $violations routing violations, $antennas antenna violations"

# Extract the wires
# The kit's rules carry one wire corner, so a single SPEF serves every cell corner.
extract_parasitics -ext_model_file $rcx_rules
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef

# Read the constraints again with the wires extracted
# The bounds on the reset pins add the mean clock arrival, which is taken when the file is read.
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Write the reports
set report $report_dir/final_clock.rpt
file delete $report
foreach corner $repair_corners {
  tee -append -file $report [list report_clock_latency -corner $corner]
  tee -append -file $report [list report_clock_skew -corner $corner]
  tee -append -file $report [list report_clock_skew -hold -corner $corner]
}
write_clock_arrival_report $report_dir/final_clock_arrival.rpt
write_corner_timing_report $report_dir/final_timing.rpt propagated "extracted parasitics"
write_area_report $report_dir/final_area.rpt
report_worst_slack -max
report_worst_slack -min
if {$violations > 0 || $antennas > 0} {
  error "finish: $violations routing and $antennas antenna violations, see $report_dir/final_drc.rpt"
}
