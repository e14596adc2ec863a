# Synthesis of one level with gatesyn

set level [lindex $argv 0]
source flow/$level/setup.tcl
set out_dir build/$level/synth
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the slow corner, macro last so that the cells set the units
read_liberty -dont_use $dont_use {*}[corner_libs $slow_corner] $sram_lib
unset_dont_use $clock_gate_cell
read_lef $tech_lef {*}$cell_lefs $sram_lef
flow_source $rc_script

# Read the RTL
set blackbox_options {}
foreach block $blocks {
  lappend blackbox_options -blackbox $block
}
read_rtl -top $design {*}$blackbox_options {*}$rtl_files

# Keep every register of the RTL under its own name and polarity.
# Without this, registers that are equal or constant from reset on are joined or dropped, which the sign-off RTL check can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates beside the ones that the RTL instantiates
set_clock_gating -cells $clock_gate_cell

# Charge SLVT cells well above their LVT twins, so that they stand only where timing needs them.
set slvt_price 0.3
set_layout_estimate -figures [list leak_price $slvt_price]

set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc_func

# Aim 5% past the late derate of the SDC, as room for placement and repair
set_timing_derate -late 1.10

# Build the netlist and keep what the equivalence check needs
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$design.v
write_hints $out_dir/hints
write_reference -findings $out_dir/$design.ref.found $out_dir/$design.ref.v

# List the libraries and clocks for the equivalence job
set job [open $out_dir/equiv.txt w]
puts $job "liberty [concat [corner_libs $slow_corner] $sram_lib]"
puts $job "clocks [lmap clock [all_clocks] {get_name $clock}]"
close $job

# Write the reports at the derate of the SDC
set_timing_derate -late 1.05
report_results > $report_dir/results.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 10 -digits 1 > $report_dir/checks.txt
report_cell_usage > $report_dir/cells.txt
report_self_check > $report_dir/self_check.txt
write_register_record $out_dir/registers.tsv

# Count cells by kind for the summary
set counts [dict create total 0 flops 0 clock_gates 0 slvt 0 macros 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts slvt
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[lsearch -exact [concat $sram_name $blocks] $master] >= 0} {
    dict incr counts macros
  }
}
set summary [open $report_dir/summary.txt w]
dict for {name value} $counts {
  puts $summary [format "%-12s %d" $name $value]
}
puts $summary [format "%-12s %.1f%%" slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
puts $summary [format "%-12s %.1f" worst_slack [worst_slack]]
close $summary
puts "synthesis of $design: [dict get $counts total] cells, [dict get $counts flops] flops, [dict get $counts clock_gates] clock gates"
