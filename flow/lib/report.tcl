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

# Read one mode's constraints and count the lines that match nothing
proc read_mode_sdc {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  set misses [regexp -all -line -inline {^\[WARNING STA-[0-9]+\].*(?:not found|nothing|empty).*$} $text]
  return $misses
}

# Routed-level checks that the flow gate reads: constraints that match nothing and
# unconstrained endpoints in one mode, nets without wires and supply pins without a net
proc write_final_checks {file mode sdc} {
  set block [ord::get_db_block]
  set channel [open $file w]
  puts $channel "mode $mode, constraints $sdc"

  # Check the mode's constraints
  set misses [read_mode_sdc $sdc]
  set_propagated_clock [all_clocks]
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set listed 0
  regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> listed
  puts $channel "unmatched_constraints [llength $misses]"
  foreach line $misses {
    puts $channel "  $line"
  }

  # Set apart inputs that the logic never reads, which start no path
  set unconstrained {}
  set unread {}
  foreach line [lsearch -all -inline -regexp [split $text "\n"] {^\s+\S}] {
    set name [string trim $line]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" \
        && [llength [[$bterm getNet] getITerms]] == 0} {
      lappend unread $name
    } else {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained] + [llength $unread] != $listed} {
    error "checks: check_setup counted $listed unconstrained endpoints but listed [expr {[llength $unconstrained] + [llength $unread]}]"
  }
  puts $channel "unconstrained_endpoints [llength $unconstrained]"
  foreach name [lrange $unconstrained 0 19] {
    puts $channel "  $name"
  }
  puts $channel "unread_inputs [llength $unread]"
  foreach name $unread {
    puts $channel "  $name"
  }

  # Find signal nets that join two or more pins without a wire
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts $channel "unrouted_nets [llength $unrouted]"
  foreach name [lrange $unrouted 0 19] {
    puts $channel "  $name"
  }

  # Find supply pins without a net and supply shapes that don't join
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || !$connected} {
      lappend floating "$net grid"
    }
  }
  puts $channel "unconnected_supplies [llength $floating]"
  foreach name [lrange $floating 0 19] {
    puts $channel "  $name"
  }

  # Count the SLVT share of the cells, fill and taps aside
  set summary [area_summary]
  puts $channel [format "slvt_percent %.2f (%d of %d cells)" \
    [expr {100.0 * [dict get $summary slvt_cells] / max(1, [dict get $summary cells])}] \
    [dict get $summary slvt_cells] [dict get $summary cells]]
  close $channel
  puts "checks: $mode [llength $misses] unmatched constraints, [llength $unconstrained] unconstrained endpoints,\
 [llength $unread] unread inputs, [llength $unrouted] unrouted nets, [llength $floating] unconnected supplies"
}
