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
# output column to the east and a strip above and below. The top is 60 + 4W + 3 x 12 + 30
# wide and 12 + 2H + spine + 20 tall for a slice of W x H, so with the 84 um spine it is
# 2:1 when W = H + 26.5 um.
#
# The spine is sized by its west end, where it carries the signals of the six slices that
# the west column does not reach straight: 6 x 12 lanes of 32 wires (2,304), 36 credits,
# 204 group-read wires, 12 shared read-address and 37 configuration wires and the reset,
# 2,594 in all. Across 84 um it has six free M2 tracks in each 0.27 um row (1,867, the
# seventh lies under the rail), an M4 track every 48 nm (1,750) and an M6 track every 64 nm
# less the 14% under the straps (1,129), 4,746 horizontal tracks. The signals take 55% of
# them, and the crossbar logic below them uses little above M2.
set slice_master [[ord::get_db] findMaster cce_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set west_column 60.0
set east_column 30.0
set channel 12.0
set spine 84.0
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
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), slices %.3f x %.3f um on a pitch of %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height $slice_pitch]

# Place the slices
# Row 0 (u_slice_0 to 3) stands upright above the spine and row 1 (u_slice_4 to 7) is
# mirrored below it, so every slice turns its south edge and lane pins to the spine.
set slices [instances_of cce_slice]
set columns [expr {[llength $slices] / 2}]
foreach slice $slices {
  if {![regexp {^u_slice_([0-9]+)$} [$slice getName] -> index] || $index >= 2 * $columns} {
    error "unexpected slice [$slice getName]"
  }
  set column [expr {$index % $columns}]
  set x [expr {$west_column + $column * $slice_pitch}]
  if {$index < $columns} {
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

# Keep the channel mouths free of cells
# Each slice's lanes enter its west edge next to the spine, after coming down the channel from
# the spine. Cells placed there took the low metal that those wires need to turn into the pins,
# and global routing overflowed at every channel mouth. Soft blockages, which keep the taps and
# take only the cells that repair adds later, cover the channel beside the lane pins, from the
# spine to 2 um past the last pin.
set lane_pin_high -1e9
foreach mterm [$slice_master getMTerms] {
  if {[regexp {^mark_} [$mterm getName]]} {
    set lane_pin_high [expr {max($lane_pin_high, [microns [[$mterm getBBox] yMax]])}]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach slice $slices {
  regexp {^u_slice_([0-9]+)$} [$slice getName] -> index
  if {$index % $columns == 0} {
    continue
  }
  set box [$slice getBBox]
  set west [microns [$box xMin]]
  if {[$slice getOrient] eq "MX"} {
    set low [expr {[microns [$box yMax]] - $lane_pin_high - 2}]
    set high [microns [$box yMax]]
  } else {
    set low [microns [$box yMin]]
    set high [expr {[microns [$box yMin]] + $lane_pin_high + 2}]
  }
  set corners [list [expr {$west - $channel}] $low $west $high]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value $corners {expr {round($value * $dbu)}}]]
  $blockage setSoft
  puts [format "floorplan: channel west of %s kept free at %.1f %.1f %.1f %.1f" [$slice getName] {*}$corners]
}

# Fence the rate stages
# The strip register of each stream stands in the channel just outside the rate pins of its
# slice, and its output register in the east column beside the stream's pins, as the port
# budgets of both levels assume. Left free, the placer spreads both along the way between,
# with long wires into the slice's pins and out to the ports. Only the registers are named
# in the netlist, so they alone join the fences, and their logic follows them.
set rate_registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_ingress\.g_rate\[([0-9]+)\]\.(u_strip|u_output)\.} [string map {\\ {}} [$inst getName]] -> stream stage]} {
    dict lappend rate_registers $stage,$stream $inst
  }
}
set rate_pin_low 1e9
set rate_pin_high -1e9
foreach mterm [$slice_master getMTerms] {
  if {[string match rate_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set rate_pin_low [expr {min($rate_pin_low, [microns [$box yMin]])}]
    set rate_pin_high [expr {max($rate_pin_high, [microns [$box yMax]])}]
  }
}
set streams [llength [get_ports rate_valid*]]
set stream_span [expr {$die_height / $streams}]
foreach slice $slices {
  regexp {^u_slice_([0-9]+)$} [$slice getName] -> stream
  set box [$slice getBBox]
  set east [microns [$box xMax]]
  if {[$slice getOrient] eq "MX"} {
    set low [expr {[microns [$box yMax]] - $rate_pin_high}]
    set high [expr {[microns [$box yMax]] - $rate_pin_low}]
  } else {
    set low [expr {[microns [$box yMin]] + $rate_pin_low}]
    set high [expr {[microns [$box yMin]] + $rate_pin_high}]
  }
  set slot [expr {$stream < $columns ? $streams - 1 - $stream : $stream - $columns}]
  set fences [dict create \
    u_strip [list [expr {$east + $macro_halo}] [expr {$low - 6}] [expr {$east + $channel - $macro_halo}] [expr {$high + 6}]] \
    u_output [list [expr {$die_width - $east_column / 2}] [expr {$slot * $stream_span + 1}] [expr {$die_width - 1}] [expr {($slot + 1) * $stream_span - 1}]]]
  dict for {stage corners} $fences {
    if {![dict exists $rate_registers $stage,$stream]} {
      error "no registers of stream $stream in $stage"
    }
    set region [odb::dbRegion_create [ord::get_db_block] rate_${stage}_$stream]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $corners {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region rate_${stage}_$stream]
    foreach inst [dict get $rate_registers $stage,$stream] {
      $group addInst $inst
    }
    puts [format "floorplan: %d registers of stream %d fenced in %s at %.1f %.1f %.1f %.1f" \
      [llength [dict get $rate_registers $stage,$stream]] $stream $stage {*}$corners]
  }
}

# Build the power grid
source flow/lib/pdn.tcl
source flow/cce_top/pdn.tcl

# Place the mark and rate pins
# Each mark port takes its own share of the west edge, and each rate stream its own share
# of the east edge. The upper row's streams come along the north strip and the lower row's
# along the south strip, so the two streams that feed the east column straight take the
# shares next to the middle.
set mark_ports [llength [get_ports mark_valid*]]
set mark_bits [expr {[llength [get_ports mark_data*]] / $mark_ports}]
set port_span [expr {$die_height / $mark_ports}]
for {set port 0} {$port < $mark_ports} {incr port} {
  set names [concat "mark_valid\[$port\]" "mark_ready\[$port\]" [bus_bits mark_data [expr {$port * $mark_bits}] $mark_bits]]
  set_io_pin_constraint -pin_names $names \
    -region left:[expr {$port * $port_span + 1}]-[expr {($port + 1) * $port_span - 1}]
}
set update_bits [expr {[llength [get_ports rate_data*]] / $streams}]
for {set stream 0} {$stream < $streams} {incr stream} {
  set slot [expr {$stream < $columns ? $streams - 1 - $stream : $stream - $columns}]
  set names [concat "rate_valid\[$stream\]" "rate_ready\[$stream\]" [bus_bits rate_data [expr {$stream * $update_bits}] $update_bits]]
  set_io_pin_constraint -pin_names $names \
    -region right:[expr {$slot * $stream_span + 1}]-[expr {($slot + 1) * $stream_span - 1}]
}

# Place the scan pins
# A slice's scan pins sit at the east end of its south edge, next to the channel east of
# it, and both slices of a column take that channel down to the south edge. The chains of
# the top's own flops start below the west column, and the stitcher moves their pins below
# their flops after the first placement. The pins are not grouped, because a group must fit
# between two M5 straps.
set slice_chains [dict create]
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if {![regexp {^scan_in\[[0-9]+\]$} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index
      regexp {^u_slice_([0-9]+)$} [$slice getName] -> slice_index
      dict lappend slice_chains [expr {$slice_index % $columns}] $index
    }
  }
}
dict for {column indices} $slice_chains {
  set names {}
  foreach index $indices {
    lappend names "scan_in\[$index\]" "scan_out\[$index\]"
  }
  set channel_west [expr {$west_column + $column * $slice_pitch + $slice_width}]
  set channel_east [expr {min($channel_west + $channel, $die_width - 1)}]
  set_io_pin_constraint -pin_names $names -region bottom:${channel_west}-${channel_east}
}
set names {}
foreach index [scan_open_chains] {
  lappend names "scan_in\[$index\]" "scan_out\[$index\]"
}
set_io_pin_constraint -pin_names $names -region bottom:2-[expr {$west_column - 2}]
puts "floorplan: [dict size $slice_chains] slice columns with chains, [llength $names] pins of the top's own chains"

# Place the remaining pins
# Everything else is on the south edge, with the clock and reset at its centre.
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[expr {$centre - 2}]-[expr {$centre + 2}]
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn scan_en}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5

# Swap in scan flops and put the clock gates' test enables on scan_en
swap_scan_flops
connect_clock_gate_enables

# Save the floorplan
save_stage floorplan
write_area_report $report_dir/floorplan_area.rpt
