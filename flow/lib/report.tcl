# Stage reports

proc area_summary {} {
  set block [ord::get_db_block]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set count 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
      incr count
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [dict create cells $count slvt_cells $slvt cell_area $cells tap_area $taps macro_area $macros core_area $core_area \
    utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]
}

proc write_area_report {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set summary [area_summary]
  set channel [open $file w]
  puts $channel [format "die          %8.3f x %8.3f um" [microns [$die dx]] [microns [$die dy]]]
  puts $channel [format "core         %8.3f x %8.3f um at (%.3f, %.3f)" [microns [$core dx]] [microns [$core dy]] [microns [$core xMin]] [microns [$core yMin]]]
  puts $channel [format "cells        %8d" [dict get $summary cells]]
  puts $channel [format "slvt cells   %8d (%.1f %%)" [dict get $summary slvt_cells] [expr {100.0 * [dict get $summary slvt_cells] / max(1, [dict get $summary cells])}]]
  foreach key {cell_area tap_area macro_area core_area} {
    puts $channel [format "%-12s %10.1f um2" $key [dict get $summary $key]]
  }
  puts $channel [format "utilization  %8.1f %%" [dict get $summary utilization]]
  close $channel
  puts [format "report: %d cells, utilization %.1f%%" [dict get $summary cells] [dict get $summary utilization]]
}

proc write_timing_report {file corner clocks} {
  set channel [open $file w]
  puts $channel "corner $corner, $clocks clocks, placement parasitics"
  close $channel
  report_tns >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 5 -format end >> $file
  report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -format end >> $file
}

# Total power that a block's own drop report found
proc block_power {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {Total power\s*:\s*([0-9.eE+-]+)} $text -> power]} {
    error "no total power in $file"
  }
  return $power
}

# Static drop of both rails at the loaded corner, with the cells' default activity.
# sources is {pins} for a block fed over its supply pins, or {bumps FILE} with lines of
# net, x, y and size in microns. block_powers gives the power of each hard block by master.
proc write_ir_report {file sources {block_powers {}}} {
  global slow_corner report_dir
  set supply [dict get {SS 0.63 TT 0.70 FF 0.77} $slow_corner]
  set channel [open $file w]
  puts $channel "corner $slow_corner at $supply V, default activity, fed at [lindex $sources 0]"
  dict for {master power} $block_powers {
    foreach inst [instances_of $master] {
      set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
    puts $channel "each $master counts $power W"
  }
  close $channel
  foreach {net volts} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    if {[lindex $sources 0] eq "pins"} {
      tee -append -file $file [list analyze_power_grid -net $net -source_type FULL]
      continue
    }

    # Write this rail's bumps as voltage sources
    set vsrc $report_dir/bumps_$net.vsrc
    set input [open [lindex $sources 1]]
    set output [open $vsrc w]
    while {[gets $input line] >= 0} {
      lassign $line bump_net x y size
      if {$bump_net eq $net} {
        puts $output "$x, $y, $size, $volts"
      }
    }
    close $input
    close $output
    tee -append -file $file [list analyze_power_grid -net $net -vsrc $vsrc]
  }
}
