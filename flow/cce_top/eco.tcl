# Top ECO

source flow/cce_top/setup.tcl
set block_libs [list [slice_lib $slow_corner]]
source flow/lib/eco.tcl
