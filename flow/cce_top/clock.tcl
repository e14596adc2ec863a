# Top clock tree

source flow/cce_top/setup.tcl
set block_libs [list [slice_lib $slow_corner]]
set repair_corners {SS FF}
set clock_port clk

# Tree cells
# The slice views carry the slice tree as max_clock_tree_path (231 ps at SS for a 20 ps
# edge), and the tree builder takes that as the insertion delay of each slice clk pin. The
# top's registers then land about that much after the slice pins, where the slices' own
# registers are clocked. The wider cells shorten the trunk across the 709 um die.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 35
set hold_margin 0

# Price of speed
# The top has about five times its cells' area free. At the repairs' default price of area,
# setup repair on the global routes stopped at -9.7 ps with room left, and the routed top
# ended at -1.5 ps. Letting the repairs spend up to 10% of area for 1% of the period took it
# to +21.3 ps (run route-4, with the margins of the route stage).
set repair_area_price 10

source flow/lib/clock.tcl
