# Top floorplan

source flow/cce_top/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

# Read the netlist and the slice views
read_kit $slow_corner
read_lef $slice_lef
read_liberty [slice_lib $slow_corner]
read_level_netlist

# Set the outline
# Two rows of four slices stand around the spine, with the port column to the west, the
# output column to the east and a strip above and below.
set slice_master [[ord::get_db] findMaster cce_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set west_column 60.0
set east_column 30.0
set channel 12.0
set spine 60.0
set north_strip 12.0
set south_strip 20.0
set row_height 0.27
set site_width 0.054

# Snap the slices to the M4 and M5 track grid (0.048 um), so that their pins meet the top's
# tracks. A mirrored slice needs its north edge, not its origin, on that grid, and the
# channels are rounded down to stay within 12 um.
set track 0.048
set slice_pitch [expr {floor(($slice_width + $channel) / $track) * $track}]
set lower_y [snap $south_strip $track [expr {$track / 2}]]
set upper_y [snap [expr {$lower_y + $slice_height + $spine}] $track]
set die_width [snap [expr {$west_column + 3 * $slice_pitch + $slice_width + $east_column}] $site_width]
set die_height [expr {ceil(($upper_y + $slice_height + $north_strip) / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices
# Row 0 (u_slice_0 to 3) stands upright above the spine and row 1 (u_slice_4 to 7) is
# mirrored below it, so every slice turns its south edge and lane pins to the spine.
foreach slice [instances_of cce_slice] {
  if {![regexp {^u_slice_([0-7])$} [$slice getName] -> index]} {
    error "unexpected slice [$slice getName]"
  }
  set column [expr {$index % 4}]
  set x [expr {$west_column + $column * $slice_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$slice getName] -location [list $x $upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$slice getName] -location [list $x $lower_y] -orientation MX -exact
  }
  $slice setPlacementStatus FIRM
}

# Insert taps
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/lib/pdn.tcl
source flow/cce_top/pdn.tcl

# Place the pins
# Each mark port takes its own sixteenth of the west edge, and each rate stream an eighth
# of the east edge. The upper row's streams come along the north strip and the lower row's
# along the south strip, so slices 3 and 7, which feed the east column straight, take the
# eighths next to the middle. Everything else is on the south edge, with the clock and
# reset at its centre.
set port_span [expr {$die_height / 16}]
for {set port 0} {$port < 16} {incr port} {
  set names [concat "mark_valid\[$port\]" "mark_ready\[$port\]" [bus_bits mark_data [expr {$port * 96}] 96]]
  set_io_pin_constraint -pin_names $names \
    -region left:[expr {$port * $port_span + 1}]-[expr {($port + 1) * $port_span - 1}]
}
set stream_span [expr {$die_height / 8}]
for {set stream 0} {$stream < 8} {incr stream} {
  set slot [expr {$stream < 4 ? 7 - $stream : $stream - 4}]
  set names [concat "rate_valid\[$stream\]" "rate_ready\[$stream\]" [bus_bits rate_data [expr {$stream * 48}] 48]]
  set_io_pin_constraint -pin_names $names \
    -region right:[expr {$slot * $stream_span + 1}]-[expr {($slot + 1) * $stream_span - 1}]
}
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[expr {$centre - 2}]-[expr {$centre + 2}]
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn scan_*}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5

# Swap in scan flops
swap_scan_flops

# Save the floorplan
save_stage floorplan
write_area_report $report_dir/floorplan_area.rpt
