# Top timing ECO settings

source flow/cce_top/setup.tcl
set start_dir $level_dir
set level_dir build/cce_top_eco
set report_dir $level_dir/reports
set sdc_func constraints/eco/cce_top.func.sdc
set repair_corners {SS FF}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tap_cell TAPCELL_ASAP7_75t_L

# Slice views of the slice's own ECO
proc slice_lib {corner} {
  return build/cce_slice_eco/views/cce_slice_$corner.lib
}
set block_libs [list [slice_lib $slow_corner]]

# Price of speed, as at the route stage
set repair_area_price 10

# Margins
# Sign-off read the top's setup 2.4 ps worse than the flow's final timing (route-5: +15.9 ps
# in the flow, +13.5 ps in signoff-top-6), so the round aims 10 ps past zero. Hold repair
# mends only ends that fail, for the reason given in the slice's settings.
set eco_setup_margin 10
set hold_margin -0.01

# Launch registers
# Sign-off's extraction read the long buffered lane wires to the far slices up to 11 ps slower
# than the flow's (top-eco-slack-2: -1.1 ps at u_slice_7/mark_valid[1], +6.8 ps in the flow),
# and the repair had nothing left to size there. An SLVT launch register gains about 14 ps at
# SS and costs about 5 ps of hold at FF, so registers under 20 ps of setup slack with more than
# 15 ps of hold slack are swapped.
set register_vt_setup_slack 20
set register_vt_hold_slack 15

# Limits of the round
set slvt_max_percent 24.5
set eco_max_changed_percent 4
