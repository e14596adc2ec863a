# Top fill and final database

source flow/cce_top/setup.tcl
set block_libs [list [slice_lib $slow_corner]]
set repair_corners {SS FF}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tap_cell TAPCELL_ASAP7_75t_L

# Closing repair
# The routed top stood at -5.8 ps (route-6). Both rounds of the route stage's repair mended
# 226 pins near their limits but lost setup and were taken back, also with the logic kept.
# The timing ECO's repair, run on this database at 769 ps, kept both rounds and reached
# +23.9 ps with 1.07% of the instances changed (probe close-1), so the finish stage runs it.
set closure_setup_margin 10
set repair_area_price 10
set slvt_max_percent 24.5

source flow/lib/finish.tcl

# Report the static drop from the bumps
# Each slice draws the power that its own placement estimated.
source flow/lib/report.tcl
set slice_report build/cce_slice/reports/place_ir.rpt
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
write_ir_report $report_dir/final_ir.rpt [list bumps $report_dir/bumps.txt] \
  [dict create cce_slice [block_power $slice_report]]
