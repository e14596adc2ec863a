# Place-and-route hooks

# Repair on extracted routes
# laypnr's repair_routed_timing sizes and buffers on extracted parasitics, routes the
# changed nets again and undoes a round that loses. The setup margin is the slack that its
# rounds aim for. With keep_logic set, set_opt_config -keep_logic 1 limits the rounds to
# sizes, Vt flavours and buffers.
proc repair_routed {rcx_rules hold_margin {setup_margin 0} {keep_logic 0}} {
  if {$keep_logic} {
    set_opt_config -keep_logic 1
  }
  repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] -hold_margin $hold_margin \
    -setup_margin $setup_margin
}

# Price of speed
# laypnr's set_opt_config -area_per_period sets how much area, in percent, its repairs may
# spend for 1% of the period. It needs a loaded design, so each stage calls it after reading
# one.
proc set_area_price {percent} {
  set_opt_config -area_per_period $percent
}

# Effort
# laypnr's high effort adds rounds of setup repair and places again on new logic. A tool
# without the command runs at its own effort.
proc set_pnr_effort {level} {
  if {[llength [info commands set_effort]]} {
    set_effort $level
  }
}
