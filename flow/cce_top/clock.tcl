# Top clock tree

source flow/cce_top/setup.tcl

# Read the slice views of the slice's own tree (views at STAGE=cts). Views of the placed
# slice give its clk pin the load of every register inside, about 2 pF, and the tree fails.
set block_libs [list [slice_lib $slow_corner]]
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 0

source flow/lib/clock.tcl
