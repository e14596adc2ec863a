# Place-and-route hooks

# Repair on extracted routes
# laypnr's repair_routed_timing sizes and buffers on extracted parasitics, routes the
# changed nets again and undoes a round that loses.
proc repair_routed {rcx_rules hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] -hold_margin $hold_margin
}

# Effort
# laypnr's high effort adds rounds of setup repair and places again on new logic. A tool
# without the command runs at its own effort.
proc set_pnr_effort {level} {
  if {[llength [info commands set_effort]]} {
    set_effort $level
  }
}
