# Slice ECO

source flow/cce_slice/setup.tcl
set block_libs {}
source flow/lib/eco.tcl
