# Slice floorplan

source flow/cce_slice/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

# Read the netlist
read_kit $slow_corner
read_level_netlist

# Set the outline
# Trial synthesis gives about 4,900 um2 of cells after the scan swap and repairs, and with
# the SRAMs' 2,247 um2 that is 62% of 115 x 101.5 um. The height is a multiple of 2.16 um
# (eight rows), so that SRAMs flush with the north edge have their M4 pins on track.
set core_width 115.02
set core_height 101.52
initialize_floorplan -site $site \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# Place the SRAM band
# Each bank owns a quarter of the width. Its SRAM a is mirrored against the west side of
# the column and SRAM b stands against the east side, so their pin edges face each other
# and neighbouring banks meet back to back.
set site_width 0.054
set column_width [expr {$core_width / 4}]
foreach sram [instances_of $sram_name] {
  set name [$sram getName]
  if {![regexp {u_bank_([0-9]+)} $name -> bank] || ![regexp {u_sram_([ab])} $name -> side]} {
    error "SRAM $name belongs to no bank"
  }
  set width [microns [[$sram getMaster] getWidth]]
  set height [microns [[$sram getMaster] getHeight]]
  set west [snap [expr {$bank * $column_width}] $site_width]
  set east [snap [expr {($bank + 1) * $column_width}] $site_width]
  if {$side eq "a"} {
    set x $west
    set orientation MY
  } else {
    set x [expr {$east - $width}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x [expr {$core_height - $height}]] -orientation $orientation -exact
  $sram setPlacementStatus FIRM
}
set band_bottom [expr {$core_height - $height}]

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
# rate stream leaves east just below the SRAMs, and everything else enters from the south.
set_io_pin_constraint -pin_names [port_names {mark_valid* mark_data* mark_credit*}] -region left:1-45
set_io_pin_constraint -pin_names [port_names {rate_valid rate_ready rate_data*}] \
  -region right:[expr {$band_bottom - 14}]-[expr {$band_bottom - 1}]
set_io_pin_constraint -pin_names clk -region bottom:[expr {$core_width / 2 - 1}]-[expr {$core_width / 2 + 1}]
set_io_pin_constraint -pin_names [port_names {scan_in* scan_out*}] -region bottom:* -group -order
set_io_pin_constraint -pin_names [port_names {cfg_* dbg_* slice_id* rst_n scan_en}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5

# Swap in scan flops
swap_scan_flops

# Save the floorplan
save_stage floorplan
write_area_report $report_dir/floorplan_area.rpt
