# Top power grid

# Draw the core grid
# The top's own cells have the slice's rails and straps, since the crossbar at the west end
# of the spine is as dense as the bank logic. M7 straps run over the slices as well, to land
# on their M6 pins, and M8 and M9 carry a dense mesh from the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_rails core
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 6.4 -offset 1.6
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Join M6 to M7 and M8 to M9 at a wider cut pitch
# At the stock pitch the cuts from M6 to M7 break the V6 spacing rule, and those from M8 to
# M9 break the GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices
# Over each slice the M7 straps come twice as dense, to carry its current down to its M6
# pins. That took the drop at the slice pins from 2.0% to 1.5%, and the top keeps its M7
# tracks elsewhere.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells cce_slice -halo $macro_halo
add_pdn_stripe -grid slice -layer M7 -width 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

pdngen

# Write the bumps
# Each rail has a bump every 50 um both ways. The rails share the rows and are offset by
# half a pitch along them, so that both get 14 x 7 bumps on this die. A bump is a 16 um
# pad, fed at the points where its own rail's M9 straps run under it.
set bump_pitch 50.0
set bump_size 16.0
set point_step 4.0
set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
file mkdir $report_dir
set bump_file [open $report_dir/bumps.txt w]
set source_file [open $report_dir/power_sources.toml w]
puts $source_file "\[power\]"
foreach {net start_x start_y} {VDD 25.0 25.0 VSS 50.0 25.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  for {set x $start_x} {$x + $bump_size / 2 <= $die_right} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start_y} {$y + $bump_size / 2 <= $die_top} {set y [expr {$y + $bump_pitch}]} {
      puts $bump_file "$net $x $y $bump_size"
      foreach strap $straps {
        if {abs($strap - $x) > $bump_size / 2} {
          continue
        }
        for {set offset [expr {($point_step - $bump_size) / 2}]} {$offset < $bump_size / 2} {set offset [expr {$offset + $point_step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
  }
  puts $source_file "sources.$net = \[[join $points {, }]\]"
  puts "pdn: $net fed at [llength $points] points"
}
close $bump_file
close $source_file
