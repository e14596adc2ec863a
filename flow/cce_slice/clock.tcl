# Slice clock tree

source flow/cce_slice/setup.tcl
set block_libs {}
set repair_corners {SS FF}
set clock_port clk
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 35

# SRAM clocks
# Every SRAM input needs about 40 ps more hold than a flop at FF, and hold buffers on the
# 960 SRAM data, address and enable pins would crowd the channels between the macros. The
# SRAMs are therefore clocked early instead. Their rclk and wclk pins stay off the tree while
# it is built, then each bank's four pins get a buffer on the nearest branch below the root
# buffer.
set sram_clock_pins {rclk wclk}
set sram_clock_group {u_bank_([0-9]+)\.}
set sram_clock_depth 2
set sram_clock_buffer BUFx12_ASAP7_75t_L

# The top reads hold inside the block 4 to 6 ps worse than the block alone, so the block
# keeps that much in hand and a little more for routing.
set hold_margin 10

source flow/lib/clock.tcl
