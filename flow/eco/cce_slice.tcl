# Slice timing ECO settings

source flow/cce_slice/setup.tcl
set start_dir $level_dir
set level_dir build/cce_slice_eco
set report_dir $level_dir/reports
set view_dir $level_dir/views
set sdc_func constraints/eco/cce_slice.func.sdc
set block_libs {}
set repair_corners {SS FF}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tap_cell TAPCELL_ASAP7_75t_L

# Margins
# Sign-off read the slice's setup 4.9 ps worse than the flow's final timing (route-4: +16.3 ps
# in the flow, +11.4 ps in signoff-slice-4), so the round aims 10 ps past zero.
# The routed slice starts at +14.0 ps of hold at FF. Hold repair mends only ends that fail,
# because with any margin of zero or more the repair also pads every end that meets hold
# narrowly, and that added 902 buffers for no gain in the worst end.
set eco_setup_margin 10
set hold_margin -0.01

# Limits of the round
set slvt_max_percent 24.5
set eco_max_changed_percent 4
