# Routing stage

source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/layout.tcl

# Read the clock tree
read_db $level_dir/cts.odb
# Price of speed, where the level sets one and the hooks offer it
if {[info exists repair_area_price] && [llength [info procs set_area_price]]} {
  set_area_price $repair_area_price
}
read_repair_corners
set clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $rc_script
file mkdir $report_dir

# Set the routing layers
# M1 holds the cells' own pins, so signals start on M2.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
# Derate the layers for the global router
# M2 gives tracks to the cells' pin access and keeps the larger derate. The layers above it
# hold few pins, and at the top they carry the lanes down the slice channels.
set_global_routing_layer_adjustment M2 $routing_adjustment
set_global_routing_layer_adjustment M3-$max_routing_layer $upper_routing_adjustment

# Keep vias off the SRAM pin edges
# Where an M5 track runs through an SRAM's pin column, the router drops a via onto the pin,
# and its M4 landing reaches the macro's supply bars 48 nm inside the edge. A thin M5
# blockage along each pin edge keeps these vias outside the macro. It is removed after
# detailed routing. A level without SRAMs sets no sram_edge_pin.
set block [ord::get_db_block]
set keepouts {}
if {[info exists sram_edge_pin]} {
  set keepout_layer [[ord::get_db_tech] findLayer M5]
  set keepout [expr {round($sram_pin_keepout * [$block getDbUnitsPerMicron])}]
  foreach sram [instances_of $sram_name] {
    set macro [$sram getBBox]
    set pin [[$sram findITerm $sram_edge_pin] getBBox]
    if {[$pin xMin] == [$macro xMin]} {
      set west [$macro xMin]
      set east [expr {[$macro xMin] + $keepout}]
    } else {
      set west [expr {[$macro xMax] - $keepout}]
      set east [$macro xMax]
    }
    lappend keepouts [odb::dbObstruction_create $block $keepout_layer $west [$macro yMin] $east [$macro yMax]]
  }
}

# Route globally
utl::teeStringBegin
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair timing on the global routes
# The constraints are read again on the routes' parasitics, for the reset pins' bounds.
estimate_parasitics -global_routing
read_sdc $sdc_func
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_design_lvt
if {![info exists global_route_setup_margin]} {
  set global_route_setup_margin 0
}
repair_timing -setup -setup_margin $global_route_setup_margin
if {[info exists slvt_recovery_slack]} {
  recover_slvt $slvt_recovery_slack
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists held_tree_ports]} {
  foreach port $held_tree_ports {
    size_held_tree $port $held_tree_slew
  }
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# Keep the last overflow of the global routes for the flow gate
set global_log [utl::teeStringEnd]
if {![regexp {GRT-0096} $global_log]} {
  error "route: no congestion report in the global router's output"
}
# The log is read in order and the last figure stands. The first route's rounds print what
# each left, but a round that leaves nothing prints no line, so its congestion table's total
# follows them. The incremental rerouting prints only what it leaves over. No figure at all
# fails the stage.
set overflow_tracks ""
foreach line [split $global_log "\n"] {
  if {[regexp {(?:Overflow:|exceed the adjusted capacity by) ([0-9]+) tracks} $line -> tracks]} {
    set overflow_tracks $tracks
  } elseif {[regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)\s*$} $line -> tracks]} {
    set overflow_tracks $tracks
  }
}
if {$overflow_tracks eq ""} {
  error "route: no overflow figure in the global router's output"
}
set channel [open $report_dir/global_route_overflow.rpt w]
puts $channel "overflow_tracks $overflow_tracks"
close $channel
puts "route: global route overflow $overflow_tracks tracks"

# Repair antennas on the global routes
repair_antennas -ratio_margin 10
check_antennas -report_file $report_dir/antenna_global.rpt

# Report the global routes
estimate_parasitics -global_routing
write_corner_timing_report $report_dir/global_route_timing.rpt propagated "global route parasitics"

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_routing_layer -verbose 1
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

# Repair timing on the extracted routes, where the hooks offer it
if {![info exists routed_setup_margin]} {
  set routed_setup_margin 0
}
if {[llength [info procs repair_routed]]} {
  repair_routed $rcx_rules $hold_margin $routed_setup_margin
}

# Hold SLVT to its share
if {[info exists slvt_max_percent]} {
  extract_parasitics -ext_model_file $rcx_rules
  recover_slvt 1e9 $slvt_max_percent
}

# Check the routes without the blockages
detailed_route -check_only -output_drc $report_dir/route_check.rpt
set violations [count_route_violations $report_dir/route_check.rpt]
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "route: $violations routing violations, $antennas antenna violations"

# Save the routes
save_stage route
write_area_report $report_dir/route_area.rpt
if {$violations > 0 || $antennas > 0} {
  error "route: $violations routing and $antennas antenna violations left"
}
