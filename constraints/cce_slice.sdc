# Slice environment for both modes

# Port slew and load
# The slice gets no driving cell, because its timing views are written from these constraints
# and the top times its own drivers into them. 20 ps is about the slew of a BUFx4 at SS through
# a short wire of the top into a buffered pin.
set_input_transition 20 [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it is derated by 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set arrival(clk) [at_mean_arrival clk]

proc input_budget {clock share ports} {
  global arrival period
  set_input_delay {*}$arrival($clock) -max [expr {$share * $period($clock)}] $ports
  set_input_delay {*}$arrival($clock) -min 0 $ports
}

proc output_budget {clock share ports} {
  global arrival period
  set_output_delay {*}$arrival($clock) -max [expr {$share * $period($clock)}] $ports
  set_output_delay {*}$arrival($clock) -min 0 $ports
}
