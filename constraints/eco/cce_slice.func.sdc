# Slice constraints at 1.35 GHz, functional mode

# Core clock
set period(clk) 740
create_clock -name clk -period $period(clk) [get_ports clk]
# The setup uncertainty stays at 3% of the base period, because the ECO keeps every limit.
set_clock_uncertainty -setup 23.1 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift is off in functional mode, so scan_en is held at 0.
set_case_analysis 0 [get_ports scan_en]

source constraints/cce_slice.sdc

# Each budget below is the share of the period that the top spends outside the slice.

# Mark lanes from the spine registers that abut the west edge
input_budget clk 0.30 [get_ports {mark_valid* mark_data*}]

# Credits to the top's credit registers in the spine
output_budget clk 0.40 [get_ports mark_credit*]

# Rate stream to and from the top's strip register just outside the east edge
output_budget clk 0.30 [get_ports {rate_valid rate_data*}]
input_budget clk 0.30 [get_ports rate_ready]

# Configuration, group reads and the slice number, broadcast along the spine to all slices
input_budget clk 0.40 [get_ports {cfg_valid cfg_addr* cfg_data* dbg_req_valid dbg_req_addr* slice_id*}]
output_budget clk 0.40 [get_ports {dbg_rsp_valid dbg_rsp_data*}]

# Reset from the top's reset register along the spine, leaving the slice room for its own buffer tree
input_budget clk 0.40 [get_ports rst_n]

# Scan ports
# A chain's first and last flops stand next to their pins, while the top runs a long wire from
# its own south edge and keeps half the period outside, so the slice leaves the top three
# quarters.
input_budget clk 0.50 [get_ports scan_en]
input_budget clk 0.75 [get_ports scan_in*]
output_budget clk 0.75 [get_ports scan_out*]
