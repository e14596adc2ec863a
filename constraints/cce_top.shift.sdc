# Top-level constraints, scan shift

# Both clocks at the shift rate
set period(clk) 10000
set period(pclk) 10000
create_clock -name clk -period $period(clk) [get_ports clk]
create_clock -name pclk -period $period(pclk) [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Scan shift mode holds scan_en at 1.
set_case_analysis 1 [get_ports scan_en]

source constraints/cce_top.sdc

# APB ports at half the APB period
input_budget pclk 0.50 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
output_budget pclk 0.50 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Every other port at half the core period
input_budget clk 0.50 [get_ports {mark_valid* mark_data* rate_ready* scan_en scan_in*}]
output_budget clk 0.50 [get_ports {mark_ready* rate_valid* rate_data* scan_out*}]

# Chain 114 shifts the pclk flops, so its ports are budgeted on pclk.
input_budget pclk 0.50 [get_ports {scan_in[114]}]
output_budget pclk 0.50 [get_ports {scan_out[114]}]
