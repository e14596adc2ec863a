# Flat timing of the top with its slices

source flow/lib/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(OUT)
if {$mode ni {func shift}} {
  error "flat: MODE must be func or shift, not '$mode'"
}
if {$corner ni $corners} {
  error "flat: CORNER must be one of $corners, not '$corner'"
}
puts "flat: mode $mode, corner $corner"

# Check the inputs
set top_dir build/cce_top
set slice_dir build/cce_slice
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
set sdc constraints/cce_top.$mode.sdc

# Time the 1.35 GHz timing ECO instead, with its functional constraints at the raised clock
if {[info exists ::env(FLAT_VARIANT)] && $::env(FLAT_VARIANT) eq "eco"} {
  set top_dir build/cce_top_eco
  set slice_dir build/cce_slice_eco
  if {$mode eq "func"} {
    set sdc constraints/eco/cce_top.func.sdc
  }
  puts "flat: timing ECO databases, constraints $sdc"
}
set slice_sdc constraints/cce_slice.sdc
set inputs [list $top_dir/final.v $top_dir/final.spef $slice_dir/final.v $slice_dir/final.spef $sdc $slice_sdc \
  {*}[corner_libs $corner] $sram_lib $sram_lef $tech_lef {*}$cell_lefs]
foreach file $inputs {
  if {![file exists $file]} {
    error "flat: missing input $file"
  }
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  set extra_sdc $::env(EXTRA_SDC)
  if {![file exists $extra_sdc]} {
    error "flat: missing input $extra_sdc"
  }
}

# Run a read step and keep the warnings it gives
# A warning that an object, pin, node or module was not found or matched nothing marks a netlist,
# parasitic or constraint line that did not take effect. Other warnings are counted and logged.
set warnings 0
set unread {}
proc read_step {command} {
  global warnings unread
  set failed [catch {tee -quiet -variable text $command} result]
  if {[info exists text]} {
    puts -nonewline $text
    foreach line [split $text "\n"] {
      if {![regexp {^\[WARNING|^Warning} $line]} {
        continue
      }
      incr warnings
      if {[regexp -nocase {not found|no such|nothing|empty|has no |no module|not read|cannot|can't|unknown|ignor|skip} $line]} {
        lappend unread $line
      }
    }
  }
  if {$failed} {
    error "flat: $command failed: $result"
  }
}

# Count the drivers that lack parasitics
proc annotation {} {
  tee -quiet -variable text report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "flat: no counts in the annotation report:\n$text"
  }
  return [list $missing $partial]
}

# Read the kit at one corner
# Only the standard cells and the SRAM are read, so the slices link from their netlist.
read_step [list read_kit $corner]

# Read both netlists and link the hierarchy
read_step [list read_verilog $slice_dir/final.v]
read_step [list read_verilog $top_dir/final.v]
read_step [list link_design -hier cce_top]

# Check that every slice came from the slice's netlist
# Each copy of the slice is linked as a module of its own, named after the instance.
foreach name $slices {
  set cell [get_cells -quiet $name]
  if {$cell eq "" || [get_property $cell ref_name] ni [list cce_slice cce_slice_$name]
      || ![get_property $cell is_hierarchical] || [get_cells -quiet $name/*] eq ""} {
    error "flat: $name is not a linked instance of the cce_slice netlist"
  }
}
set leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]]
puts "flat: linked cce_top with [llength $slices] slices, $leaf_cells leaf cells"

# Read the top's parasitics, then each slice's under its instance
# Every file must annotate more drivers, and few may remain without parasitics at the end.
proc read_parasitics {spef args} {
  global missing partial
  set before $missing
  read_step [list read_spef {*}$args $spef]
  lassign [annotation] missing partial
  puts "flat: read $spef $args, $missing drivers unannotated, $partial in part"
  if {$missing >= $before} {
    error "flat: $spef $args annotated no driver"
  }
}
set annotation_limit 10
lassign [annotation] missing partial
puts "flat: $missing drivers without parasitics before extraction"
read_parasitics $top_dir/final.spef
foreach name $slices {
  read_parasitics $slice_dir/final.spef -path $name
}

# Check the drivers left without parasitics
# Extraction writes no net for an output that drives nothing (the CON pin of some adders), so only
# drivers with a load count against the limit.
tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
set loaded {}
set unloaded 0
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set loads 1
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads > 0} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts "flat: $unloaded drivers without load and [llength $loaded] with load lack parasitics in full or in part"
if {[llength $loaded] > $annotation_limit} {
  error "flat: [llength $loaded] loaded drivers lack parasitics, more than $annotation_limit, such as [lrange $loaded 0 4]"
}

# Read the mode's constraints with the clock tree in place
# Port budgets count from the mean clock arrival at the level's registers. At the top level the
# slices are blocks, so only the top's own registers count there. Flat, the slices' registers
# would outnumber them and move the reference about 50 ps earlier, so they are left out of
# all_registers while the constraints are read.
set clock_tree_built 1
rename all_registers all_registers_of_all_levels
proc all_registers {args} {
  set kept {}
  foreach object [all_registers_of_all_levels {*}$args] {
    if {![string match u_slice_* [get_full_name $object]]} {
      lappend kept $object
    }
  }
  return $kept
}
read_step [list read_sdc $sdc]
if {[info exists extra_sdc]} {
  puts "flat: reading the extra constraints $extra_sdc"
  read_step [list read_sdc $extra_sdc]
}
set_propagated_clock [all_clocks]

# Derate the SRAM as the slice's constraints do
# The top's constraints do not carry these lines, so they are taken from the slice's file.
set derates {}
set channel [open $slice_sdc]
set lines [split [read $channel] "\n"]
close $channel
foreach line $lines {
  if {[regexp {^set_timing_derate .*fakeregfile_128x64} $line]} {
    lappend derates $line
  }
}
if {[llength $derates] != 2} {
  error "flat: expected an early and a late SRAM derate in $slice_sdc, found [llength $derates]"
}
foreach line $derates {
  puts "flat: $line"
  read_step [list uplevel #0 $line]
}

# Count the endpoints without constraints
tee -quiet -variable text {check_setup -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained

# Name the register that each clock's port budgets count from
set references {}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_full_name $clock]]
  set reference [expr {[llength $words] == 4 ? [get_full_name [lindex $words 3]] : "none"}]
  lappend references [get_full_name $clock] $reference
}
rename all_registers {}
rename all_registers_of_all_levels all_registers

# Write the summary
proc figure {command} {
  tee -quiet -variable text $command
  return [string trim $text]
}
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "flat timing, mode $mode, corner $corner, [llength $slices] slices, $leaf_cells leaf cells"
if {[info exists extra_sdc]} {
  puts $channel "extra constraints $extra_sdc"
}
puts $channel "unannotated drivers $missing"
puts $channel "partially unannotated drivers $partial"
puts $channel "loaded drivers without parasitics [llength $loaded]"
puts $channel [figure {report_worst_slack -max -digits 2}]
puts $channel [figure {report_tns -max -digits 2}]
puts $channel [figure {report_worst_slack -min -digits 2}]
puts $channel [figure {report_tns -min -digits 2}]
puts $channel "violating endpoints max [sta::endpoint_violation_count max]"
puts $channel "violating endpoints min [sta::endpoint_violation_count min]"
puts $channel "unconstrained endpoints $unconstrained"
foreach {clock reference} $references {
  puts $channel "budget reference $clock $reference"
}
puts $channel "read warnings $warnings"
puts $channel "unread lines [llength $unread]"
foreach line $unread {
  puts $channel "  $line"
}
close $channel

# Report the worst paths across every path group
proc worst_paths {side count file} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    report_checks -path_delay $side -to [$end endpoint] -path_group [list [$end path_group_name]] \
      -fields {input_pins nets fanout} -digits 2 >> $file
  }
}
worst_paths max 10 $report
worst_paths min 10 $report

puts "flat: wrote $report"
puts [figure {report_worst_slack -max -digits 2}]
puts [figure {report_worst_slack -min -digits 2}]
