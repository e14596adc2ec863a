# Place-and-route hooks for the timing ECO

source tools/pnr_hooks.tcl

# Repair on extracted routes, keeping the logic
# laypnr's set_opt_config -keep_logic 1 stops pin swaps, rebuilt logic and dropped inverters,
# so its repairs only size cells, swap Vt flavours and add or remove buffers.
proc repair_eco {rcx_rules hold_margin setup_margin} {
  set_opt_config -keep_logic 1
  repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] -hold_margin $hold_margin \
    -setup_margin $setup_margin
}
