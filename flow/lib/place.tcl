# Placement stage

source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

# Read the floorplan
read_db $level_dir/floorplan.odb
# Price of speed, where the level sets one and the hooks offer it
if {[info exists repair_area_price] && [llength [info procs set_area_price]]} {
  set_area_price $repair_area_price
}
foreach lib [concat [corner_libs $slow_corner] $sram_lib $block_libs] {
  read_liberty $lib
}
read_sdc $sdc_func
set_dont_use $dont_use
source $rc_script
file mkdir $report_dir

# Give M8 and M9 a resistance
# The kit leaves them without one, which stops the drop analysis. 0.01 a micron of a
# minimum-width wire is 0.4 ohm a square, as sign-off reads these layers.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Set the routing layers
# Signals start on M2, because M1 carries the cells' own pins.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Place once for the scan order
global_placement -density $place_density

# Give every tie load its own cell
# A tie cell beside each load keeps the SRAMs' write masks free of buffers.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout $tie
}

# Stitch the scan chains
stitch_scan_chains $scan_domains 1000 $scan_excluded_ends $report_dir/scan_chains.rpt $scan_pin_layer

# Buffer the ports
# Every switching port gets its own buffer, small on inputs and strong on outputs. scan_en,
# held by case analysis, has the root of its tree instead.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Place again for timing
# A level that sets place_routability also spreads cells out of congested spots.
set place_options {}
if {[info exists place_routability] && $place_routability} {
  lappend place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -skip_initial_place -density $place_density

# Buffer scan_en
# The tree is built on the timing-driven placement, since the first one moves its sinks by
# tens of um at the top and left its leaves with up to 1 ns of slew.
buffer_fanout_tree scan_en BUFx4_ASAP7_75t_L 24 BUFx12f_ASAP7_75t_L 4 scan_enable_buffer

# Release the fences
# The fenced registers stand inside their fences now. Buffers that repair adds on a fenced
# register's long wire would join its fence and be legalized back into it, so the fences go.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "place: released fence [$region getName]"
  odb::dbRegion_destroy $region
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design_lvt

# Repair setup and legalize
# Setup is repaired before the tree, so that long wires to the blocks' and the die's ports
# are buffered now. Hold waits for the propagated clocks.
repair_timing -setup
detailed_placement
improve_placement

# Repair setup again from the legal placement
# The first pass starts from misses of several hundred ps on unbuffered long wires and
# leaves the deep logic of the top's ingress short, and the wire length step moves cells
# without regard to timing. Two more passes from the legal placement take up the rest.
estimate_parasitics -placement
for {set round 1} {$round <= 2 && [worst_slack -max] < 0} {incr round} {
  puts "place: setup repair round [expr {$round + 1}] from a worst slack of [format %.1f [worst_slack -max]] ps"
  repair_timing -setup
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

# Write the reports
estimate_parasitics -placement
write_timing_report $report_dir/place_timing.rpt $slow_corner ideal
write_area_report $report_dir/place_area.rpt
write_ir_report $report_dir/place_ir.rpt $ir_sources $ir_block_powers
report_wns
report_tns

# Save the placement
save_stage place
