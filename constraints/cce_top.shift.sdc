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
# The last chain shifts the pclk flops and the others the clk flops, so each chain's ports are
# budgeted on its own clock. A port keeps a single budget, because a second input delay with a
# reference pin cannot replace the first.
set pclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
input_budget clk 0.50 [get_ports [concat {mark_valid* mark_data* rate_ready* scan_en} $clk_scan_in]]
output_budget clk 0.50 [get_ports [concat {mark_ready* rate_valid* rate_data*} $clk_scan_out]]
input_budget pclk 0.50 [get_ports "scan_in\[$pclk_chain\]"]
output_budget pclk 0.50 [get_ports "scan_out\[$pclk_chain\]"]
