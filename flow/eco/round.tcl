# Timing ECO round

source flow/eco/$::env(LEVEL).tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/layout.tcl

# Read the routed database at the raised clock
read_db $start_dir/final.odb
if {[info exists repair_area_price] && [llength [info procs set_area_price]]} {
  set_area_price $repair_area_price
}
read_repair_corners
set clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $rc_script
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
file mkdir $report_dir

# Extract the wires and time on them
# The timer sees an extraction only once it is written and read back as SPEF.
proc extract_for_timing {file} {
  global rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $file
  read_spef $file
}

# Note every instance as the round found it
set block [ord::get_db_block]
set physical_cells [concat $fill_cells $tap_cell]
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getName] in $physical_cells} {
    continue
  }
  dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
}
puts "eco: [dict size $start_cells] instances in the start database"

# Time the start database on its extracted wires
# The bounds on the reset pins and the port budgets take the mean clock arrival when the file
# is read, so it is read again on the extracted wires.
extract_for_timing $report_dir/eco_start.spef
read_sdc $sdc_func
set_propagated_clock [all_clocks]
write_corner_timing_report $report_dir/eco_start_timing.rpt propagated "extracted parasitics, before the round"

# Take the fill out, so that resized and new cells find room
remove_fillers

# Repair on the extracted routes
# Only sizes, Vt flavours and buffers change. The netlist's logic, its pins and the clock tree
# stay as they are, so the round stays equivalent to the frozen netlist.
if {![llength [info procs repair_eco]]} {
  error "eco: the tool hooks offer no repair_eco"
}
repair_eco $rcx_rules $hold_margin $eco_setup_margin

# Swap the launch registers of tight paths to SLVT
# Scan flops are off the repair's list, so a register that drives a long buffered wire keeps
# its LVT clock-to-output. Each one whose worst setup slack is under the level's bound, and
# whose hold slack can spare the faster output, takes its SLVT twin of the same footprint.
extract_for_timing $report_dir/eco_repaired.spef
if {[info exists register_vt_setup_slack]} {
  set swapped_registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDFH*_ASAP7_75t_L [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set setup ""
    set hold ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set pin_setup [get_property $pin slack_max]
      set pin_hold [get_property $pin slack_min]
      if {$setup eq "" || $pin_setup < $setup} {
        set setup $pin_setup
      }
      if {$hold eq "" || $pin_hold < $hold} {
        set hold $pin_hold
      }
    }
    if {$setup ne "" && $setup < $register_vt_setup_slack && $hold > $register_vt_hold_slack} {
      replace_cell [$inst getName] [regsub {_L$} [$master getName] {_SL}]
      incr swapped_registers
    }
  }
  puts "eco: $swapped_registers launch registers swapped to SLVT"
}

# Hold SLVT to its share
recover_slvt 1e9 $slvt_max_percent

# Count what the round changed
# Each changed instance gets a line in the change list, with its master before and after.
set added 0
set resized 0
set moved 0
set kept [dict create]
set changes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getName] in $physical_cells} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    lappend changes [list added $name - [$master getName]]
    continue
  }
  dict set kept $name 1
  lassign [dict get $start_cells $name] start_master x y
  set kinds {}
  if {[$master getName] ne $start_master} {
    incr resized
    lappend kinds resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
    lappend kinds moved
  }
  if {[llength $kinds]} {
    lappend changes [list [join $kinds ,] $name $start_master [$master getName]]
  }
}
dict for {name start} $start_cells {
  if {![dict exists $kept $name]} {
    lappend changes [list removed $name [lindex $start 0] -]
  }
}
# Sort the changes by kind for the round's log
# A resized cell keeps its function, so its master differs only in drive strength, flavour or both.
proc change_kind {change} {
  lassign $change kind name before after
  if {$kind in {added removed moved}} {
    return $kind
  }
  regexp {^(.*)_ASAP7_75t_(L|SL)$} $before -> before_cell before_flavour
  regexp {^(.*)_ASAP7_75t_(L|SL)$} $after -> after_cell after_flavour
  if {$before_cell eq $after_cell} {
    return "Vt swap $before_flavour to $after_flavour"
  } elseif {$before_flavour eq $after_flavour} {
    return "drive strength in $after_flavour"
  }
  return "drive strength and Vt $before_flavour to $after_flavour"
}
set kinds [dict create]
foreach change $changes {
  dict incr kinds [change_kind $change]
}

set channel [open $report_dir/eco_change_list.rpt w]
puts $channel [format "%-15s %-60s %-26s %s" change instance before after]
foreach change [lsort -index 1 $changes] {
  puts $channel [format "%-15s %-60s %-26s %s" {*}$change]
}
close $channel
set removed [expr {[dict size $start_cells] - [dict size $kept]}]
# Every instance that was added, removed, resized or moved counts once against the limit.
set changed_percent [expr {100.0 * [llength $changes] / [dict size $start_cells]}]
set channel [open $report_dir/eco_changes.rpt w]
puts $channel "start_instances [dict size $start_cells]"
puts $channel "added $added"
puts $channel "removed $removed"
puts $channel "resized $resized"
puts $channel "moved $moved"
dict for {kind count} $kinds {
  puts $channel "kind $count $kind"
}
puts $channel "changed [llength $changes]"
puts $channel [format "changed_percent %.2f" $changed_percent]
close $channel
puts [format "eco: %d added, %d removed, %d resized, %d moved, %d changed (%.2f%% of the start instances)" \
  $added $removed $resized $moved [llength $changes] $changed_percent]

# Fill every row again
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# Write the database, DEF and netlist
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog -remove_cells $physical_cells $level_dir/final.v
puts "eco: wrote $level_dir/final.odb, .def and .v"

# Check the wires with the fill in place
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set violations [count_route_violations $report_dir/final_drc.rpt]
set antennas [check_antennas -report_file $report_dir/final_antenna.rpt]
puts "eco: $violations routing violations, $antennas antenna violations"

# Extract the wires
extract_for_timing $level_dir/final.spef

# Read the constraints again with the wires extracted
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Write the reports
write_clock_arrival_report $report_dir/final_clock_arrival.rpt
write_corner_timing_report $report_dir/final_timing.rpt propagated "extracted parasitics"
write_area_report $report_dir/final_area.rpt
report_worst_slack -max
report_worst_slack -min
if {$violations > 0 || $antennas > 0} {
  error "eco: $violations routing and $antennas antenna violations, see $report_dir/final_drc.rpt"
}
if {$changed_percent > $eco_max_changed_percent} {
  error [format "eco: %.2f%% of the instances changed, over %s%%" $changed_percent $eco_max_changed_percent]
}
