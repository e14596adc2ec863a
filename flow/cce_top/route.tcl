# Top routing

source flow/cce_top/setup.tcl
set block_libs [list [slice_lib $slow_corner]]
set repair_corners {SS FF}
set routing_adjustment 0.25
set hold_margin 5

# The reset synchronizers' first stages miss setup by 340 to 420 ps, because their input
# delay counts from the mean clock arrival while their bound ignores clock latency. No
# repair can close that, so they are set aside while the rest is repaired.
set repair_set_aside {u_control.u_reset_core.u_pin_sync.meta$_DFF_P_/D u_control.u_reset_apb.u_core_reset_sync.meta$_SDFF_PP1_/D}

source flow/lib/route.tcl
