# Slice floorplan

source flow/cce_slice/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

# Read the netlist
read_kit $slow_corner
read_level_netlist

# Set the outline
# The six-bank netlist has 6,233 um2 of cells, 7,033 um2 once its flops are scan flops, and
# placement adds about 3.5% in buffers and sizing, so about 7,280 um2 are placed. With
# 86 um2 of taps and the twelve SRAMs (3,371 um2) that is 10,737 um2, and 62% of it asks
# for 17,320 um2 of core. The top is 2:1 when a slice is 26.5 um wider than tall (see the
# top floorplan), which gives 145.8 x 118.8 um. The height is a multiple of 2.16 um (eight
# rows), so that SRAMs flush with the north edge have their M4 pins on track.
set core_width 145.746
set core_height 118.80

# Keep every shape inside the outline
# The rails and the straps' via landings reach past the core edge by up to 17 nm, and the
# top's wires run along the slice edge. A margin of four rows (20 sites) keeps the rows on
# the same M2 track grid.
set core_margin 1.08
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Place the SRAM band
# Each bank owns an equal column. Its SRAM a is mirrored against the west side of the
# column and SRAM b stands against the east side, so their pin edges face each other and
# neighbouring banks meet back to back. The band's bottom edge is kept on the M4 track grid
# (0.048 um), so it sits up to 48 nm below the core's north edge.
set srams [instances_of $sram_name]
set banks {}
foreach sram $srams {
  if {![regexp {u_bank_([0-9]+)\.} [$sram getName] -> bank]} {
    error "SRAM [$sram getName] belongs to no bank"
  }
  lappend banks $bank
}
set bank_count [llength [lsort -unique $banks]]
if {[llength $srams] != 2 * $bank_count} {
  error "[llength $srams] SRAMs for $bank_count banks"
}
set site_width 0.054
set column_width [expr {$core_width / $bank_count}]
foreach sram $srams {
  set name [$sram getName]
  regexp {u_bank_([0-9]+)\.} $name -> bank
  if {![regexp {u_sram_([ab])\.} $name -> side]} {
    error "SRAM $name is neither u_sram_a nor u_sram_b"
  }
  set width [microns [[$sram getMaster] getWidth]]
  set height [microns [[$sram getMaster] getHeight]]
  set west [expr {$core_margin + [snap [expr {$bank * $column_width}] $site_width]}]
  set east [expr {$core_margin + [snap [expr {($bank + 1) * $column_width}] $site_width]}]
  if {$side eq "a"} {
    set x $west
    set orientation MY
  } else {
    set x [expr {$east - $width}]
    set orientation R0
  }
  set y [expr {floor(($core_top - $height) / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $sram setPlacementStatus FIRM
}
set band_bottom $y
puts [format "floorplan: %d banks in columns of %.3f um, %.3f um between the pin edges of a pair" \
  $bank_count $column_width [expr {$column_width - 2 * $width}]]

# Insert taps
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/lib/pdn.tcl
source flow/cce_slice/pdn.tcl

# Place the pins
# Lanes and credits face the top's spine registers at the south end of the west edge. The
# rate stream leaves east just below the SRAMs. The scan ports stand at the east end of the
# south edge, because the top takes them down the channel east of the slice. Everything
# else enters from the south.
set_io_pin_constraint -pin_names [port_names {mark_valid* mark_data* mark_credit*}] -region left:1-45
set_io_pin_constraint -pin_names [port_names {rate_valid rate_ready rate_data*}] \
  -region right:[expr {$band_bottom - 14}]-[expr {$band_bottom - 1}]
set_io_pin_constraint -pin_names clk -region bottom:[expr {$die_width / 2 - 1}]-[expr {$die_width / 2 + 1}]
set_io_pin_constraint -pin_names [port_names {scan_in* scan_out*}] \
  -region bottom:[expr {$die_width - 20}]-[expr {$die_width - 2}]
set_io_pin_constraint -pin_names [port_names {cfg_* dbg_* slice_id* rst_n scan_en}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5

# Swap in scan flops and put the clock gates' test enables on scan_en
swap_scan_flops
connect_clock_gate_enables

# Save the floorplan
save_stage floorplan
write_area_report $report_dir/floorplan_area.rpt
