# Slice fill and final database

source flow/cce_slice/setup.tcl
set block_libs {}
set repair_corners {SS FF}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tap_cell TAPCELL_ASAP7_75t_L

source flow/lib/finish.tcl
