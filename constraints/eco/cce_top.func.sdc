# Top-level constraints at 1.35 GHz, functional mode

# Core and APB clocks
set period(clk) 740
set period(pclk) 10000
create_clock -name clk -period $period(clk) [get_ports clk]
create_clock -name pclk -period $period(pclk) [get_ports pclk]
# The setup uncertainty stays at 3% of the base period, because the ECO keeps every limit.
set_clock_uncertainty -setup 23.1 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Scan shift is off in functional mode, so scan_en is held at 0.
set_case_analysis 0 [get_ports scan_en]

# The environment file keeps its 769 ps bound on the crossings between clk and pclk. A held
# word is taken two synchronizer stages after its request, at least 1,480 ps at 1.35 GHz, so
# the bound needs no change.
source constraints/cce_top.sdc

# Mark ports on the west edge
input_budget clk 0.40 [get_ports {mark_valid* mark_data*}]
output_budget clk 0.40 [get_ports mark_ready*]

# Rate streams on the east edge
output_budget clk 0.45 [get_ports {rate_valid* rate_data*}]
input_budget clk 0.45 [get_ports rate_ready*]

# APB port
input_budget pclk 0.50 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
output_budget pclk 0.50 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan ports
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
input_budget clk 0.50 [get_ports [concat scan_en $clk_scan_in]]
output_budget clk 0.50 [get_ports $clk_scan_out]
input_budget pclk 0.50 [get_ports "scan_in\[$pclk_chain\]"]
output_budget pclk 0.50 [get_ports "scan_out\[$pclk_chain\]"]
