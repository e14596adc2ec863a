# Routed-level checks

source flow/$::env(LEVEL)/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl

# Read the final database at the slow corner
read_db $level_dir/final.odb
foreach lib [corner_libs $slow_corner] {
  read_liberty $lib
}
read_liberty $sram_lib
foreach block $blocks {
  read_liberty [slice_lib $slow_corner]
}
set clock_tree_built 1
source $rc_script
read_spef $level_dir/final.spef

# Check one mode
set mode $::env(MODE)
set sdc [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
write_final_checks $report_dir/final_checks_$mode.rpt $mode $sdc
