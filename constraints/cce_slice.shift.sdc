# Slice constraints, scan shift

# Core clock at the shift rate
set period(clk) 10000
create_clock -name clk -period $period(clk) [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift mode holds scan_en at 1.
set_case_analysis 1 [get_ports scan_en]

source constraints/cce_slice.sdc

# Every port at half the shift period
input_budget clk 0.50 [all_inputs -no_clocks]
output_budget clk 0.50 [all_outputs]
