# Layout helpers

# Setup is repaired at the slow corner and hold at the fast one, both loaded in one session.
# A level that sets no repair_corners keeps to the slow corner alone.
if {![info exists repair_corners]} {
  set repair_corners [list $slow_corner]
}

# Read the libraries of every repair corner
# A hardened block's views follow the name DESIGN_CORNER.lib, so the slow corner's file
# names the others.
proc read_repair_corners {} {
  global repair_corners slow_corner sram_lib block_libs
  define_corners {*}$repair_corners
  foreach corner $repair_corners {
    set libs [concat [corner_libs $corner] $sram_lib]
    foreach lib $block_libs {
      lappend libs [regsub "_${slow_corner}\\.lib\$" $lib "_${corner}.lib"]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Setup at the slow corner and hold at the fast one, or both at a single corner
proc write_corner_timing_report {file clocks parasitics} {
  global repair_corners
  set slow [lindex $repair_corners 0]
  set fast [lindex $repair_corners end]
  set channel [open $file w]
  puts $channel "setup at $slow, hold at $fast, $clocks clocks, $parasitics"
  close $channel
  tee -append -file $file report_tns
  tee -append -file $file report_wns
  tee -append -file $file [list report_worst_slack -max]
  tee -append -file $file [list report_worst_slack -min]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -corner $slow -group_path_count 5 -format end >> $file
  report_checks -path_delay max -corner $slow -fields {slew cap input_pins fanout} -digits 1 >> $file
  report_checks -path_delay min -corner $fast -group_path_count 5 -format end >> $file
  report_checks -path_delay min -corner $fast -fields {slew cap input_pins fanout} -digits 1 >> $file
}

# Count the markers in a report of the router's checker, which writes an empty file when clean
proc count_route_violations {file} {
  if {![file exists $file]} {
    error "no checker report $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Clock arrival at the macros' clock pins and at the level's own registers, late at the
# slow corner and early at the fast one, derates included
proc write_clock_arrival_report {file} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
    foreach clock [get_property $pin clocks] {
      dict lappend groups "[get_full_name $clock] $kind late" [get_property $pin arrival_max_rise]
      dict lappend groups "[get_full_name $clock] $kind early" [get_property $pin arrival_min_rise]
    }
  }
  set channel [open $file w]
  puts $channel [format "%-6s %-10s %-6s %6s %8s %8s %8s %8s" clock sinks edge count min mean max spread]
  foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set low [lindex $values 0]
    set high [lindex $values end]
    puts $channel [format "%-6s %-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] \
      $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
  }
  close $channel
}

# Swap SLVT cells back to their LVT twins where slack allows
# Repair reaches for SLVT on every step, while the specification caps it at a quarter of the
# cells. Every cell whose outputs all keep min_slack of setup slack goes back to LVT. Where the
# share of SLVT cells is still over max_percent, the cells with the most slack go back too,
# until it is not. The twins have the same footprint and pins, so routes stay as they are.
proc recover_slvt {min_slack {max_percent 100}} {
  set summary [area_summary]
  set cells [dict get $summary cells]
  set slvt [dict get $summary slvt_cells]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$master getName]] || [$master isFiller] || [$inst isDoNotTouch]} {
      continue
    }
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      lappend candidates [list $inst [regsub {_SL$} [$master getName] {_L}] $worst]
    }
  }
  set allowed [expr {int(floor($cells * $max_percent / 100.0))}]
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    lassign $candidate inst twin slack
    if {$slack < $min_slack && $slvt - $swapped <= $allowed} {
      break
    }
    replace_cell [$inst getName] $twin
    incr swapped
  }
  puts [format "recover_slvt: %d SLVT cells back to LVT, %d of %d cells left SLVT (%.2f%%)" \
    $swapped [expr {$slvt - $swapped}] $cells [expr {100.0 * ($slvt - $swapped) / $cells}]]
}

# Upsize the buffers behind a held port
# The timer gives the nets behind a case-analysis constant no slew, so repair passes over the
# scan_en tree, which sign-off times in both modes. With the port freed, each buffer of its
# tree whose net sees more than target_ps is upsized until the net meets it.
proc size_held_tree {port_name target_ps} {
  set ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set port [get_ports $port_name]
  unset_case_analysis $port

  # Walk the tree through its buffers
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set drivers [dict create]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
        dict set drivers [$output getName] $inst
      }
    }
  }

  # Upsize each slow net's driver
  set sized 0
  set worst_left 0.0
  dict for {net_name inst} $drivers {
    set net [get_nets -quiet [string map {\\ \\\\ [ \\[ ] \\]} $net_name]]
    if {$net eq ""} {
      error "size_held_tree: net $net_name of the $port_name tree not found by the timer"
    }
    while 1 {
      set worst 0.0
      foreach pin [get_pins -of_objects $net] {
        foreach property {slew_max_rise slew_max_fall} {
          set worst [expr {max($worst, [get_property $pin $property])}]
        }
      }
      set step [lsearch $ladder [[$inst getMaster] getName]]
      if {$worst <= $target_ps || $step < 0 || $step == [llength $ladder] - 1} {
        break
      }
      replace_cell [$inst getName] [lindex $ladder [expr {$step + 1}]]
      incr sized
    }
    set worst_left [expr {max($worst_left, $worst)}]
  }
  set_case_analysis 0 $port
  puts [format "size_held_tree: %d buffers in the %s tree, %d size steps, worst slew %.1f ps" \
    [dict size $drivers] $port_name $sized $worst_left]
}
