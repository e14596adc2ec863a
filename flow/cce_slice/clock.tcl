# Slice clock tree

source flow/cce_slice/setup.tcl
set block_libs {}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The top reads hold inside the block 4 to 6 ps worse than the block alone, so the block
# keeps that much in hand.
set hold_margin 6

source flow/lib/clock.tcl
