# Clocks of the measurement cases (ps)

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]

if {[llength [get_ports -quiet reg_clk]]} {
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
  set_clock_uncertainty -setup 27 [get_clocks reg_clk]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
