# Clock tree stage

source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/layout.tcl

# Read the placement
read_db $level_dir/place.odb
# Price of speed, where the level sets one and the hooks offer it
if {[info exists repair_area_price] && [llength [info procs set_area_price]]} {
  set_area_price $repair_area_price
}
read_repair_corners
read_sdc $sdc_func
set_dont_use $dont_use
source $rc_script
file mkdir $report_dir
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Take the SRAM clock pins off the clock net
set sram_clock_iterms {}
if {[info exists sram_clock_pins]} {
  foreach sram [instances_of $sram_name] {
    foreach pin $sram_clock_pins {
      set iterm [$sram findITerm $pin]
      $iterm disconnect
      lappend sram_clock_iterms $iterm
    }
  }
  puts "clock: took [llength $sram_clock_iterms] SRAM clock pins off the tree"
}

# Build the tree
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at 19. The skew
# bound keeps the builder from spending skew on data paths, 35 ps unless the level sets one.
if {![info exists clock_max_skew]} {
  set clock_max_skew 35
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Hang the SRAM clock pins on the tree
# Each group of SRAM clock pins gets a buffer of its own, fed from the nearest tree net at
# the chosen depth (buffered nets below the clock port). The SRAMs then see the clock about
# as early as the earliest flops, not on a macro tree of their own.
proc clock_nets_at_depth {net depth} {
  if {$depth == 0} {
    return [list $net]
  }
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match {BUF*} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_nets_at_depth [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

if {[llength $sram_clock_iterms] > 0} {
  set block [ord::get_db_block]
  set taps [clock_nets_at_depth [[$block findBTerm $clock_port] getNet] $sram_clock_depth]
  if {$taps eq {}} {
    error "no clock net at depth $sram_clock_depth"
  }
  set groups [dict create]
  foreach iterm $sram_clock_iterms {
    if {![regexp $sram_clock_group [[$iterm getInst] getName] -> group]} {
      error "SRAM [[$iterm getInst] getName] matches no clock group"
    }
    dict lappend groups $group $iterm
  }
  set master [[ord::get_db] findMaster $sram_clock_buffer]
  dict for {group iterms} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] -> x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set nearest ""
    set best 0
    foreach net $taps {
      foreach driver [$net getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} {
          continue
        }
        lassign [$driver getAvgXY] -> driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $net
          set best $distance
        }
      }
    }
    set name sram_clock_buffer_$group
    set buffer [odb::dbInst_create $block $master $name]
    # Give the net a name of its own, since a netlist reader refuses a cell and a net of one name.
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm connect $output
    }
    $buffer setLocation $x [expr {$y - [$master getHeight] * 2}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: SRAM group %s on %s from %s, %.1f um away" $group $name [$nearest getName] [microns $best]]
  }
  global_connect
  detailed_placement
  set_propagated_clock [all_clocks]
}

# Read the constraints again, so that port budgets count from the built tree
# The wires are estimated first, because the reset pins' bounds take the mean clock arrival
# as it stands when the file is read.
set clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Write the reports
estimate_parasitics -placement
file delete $report_dir/clock_tree.rpt
foreach corner $repair_corners {
  tee -append -file $report_dir/clock_tree.rpt [list report_clock_latency -corner $corner]
  tee -append -file $report_dir/clock_tree.rpt [list report_clock_skew -corner $corner]
  tee -append -file $report_dir/clock_tree.rpt [list report_clock_skew -hold -corner $corner]
}
write_clock_arrival_report $report_dir/clock_arrival.rpt
write_corner_timing_report $report_dir/clock_timing.rpt propagated "placement parasitics"
write_area_report $report_dir/clock_area.rpt

# Save the tree
save_stage cts
