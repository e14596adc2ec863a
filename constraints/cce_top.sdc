# Top-level environment for both modes

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set arrival(clk) [at_mean_arrival clk]
set arrival(pclk) [at_mean_arrival pclk]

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

# Clock crossings
# clk and pclk are asynchronous. Every path between them ends in a two-flop synchronizer or carries
# data that a synchronized handshake holds steady, so it is bounded to one functional core period
# and its hold check is dropped.
set crossing_bound 769
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Reset pins
# rst_n and presetn are asynchronous and feed only their two-flop synchronizers. Each keeps half a
# period of its own clock as its budget, is bounded to one period and has no hold check. The bound
# ignores clock latency but still counts the input delay from the mean clock arrival, so it adds
# that arrival, the latest of the session's corners.
proc latest_mean_arrival {clock} {
  if {![catch {mean_clock_arrival $clock} arrival]} {
    return $arrival
  }
  if {![regexp {name one of the corners (.+), or use} $arrival -> corners]} {
    error "latest_mean_arrival: $arrival"
  }
  set latest 0.0
  foreach corner $corners {
    set latest [expr {max($latest, [mean_clock_arrival $clock $corner])}]
  }
  return $latest
}

input_budget clk 0.50 [get_ports rst_n]
input_budget pclk 0.50 [get_ports presetn]

# Bound each asynchronous reset pin to one period past the mean clock arrival, with no hold check
set_max_delay [expr {$period(clk) + [latest_mean_arrival clk]}] -ignore_clock_latency -from [get_ports rst_n]
set_max_delay [expr {$period(pclk) + [latest_mean_arrival pclk]}] -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
