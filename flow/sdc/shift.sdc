# HCU scan shift mode (ps, fF)

# both clocks from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# test inputs
# Shift mode holds scan_en high, so every scan flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode takes the resets from the pins, without synchronizers.
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# scan chains 0 to 15 and the flit ports on clk, 5 ns of 10 ns
set core_inputs [get_ports {link_rx_valid link_rx_flit[*] link_tx_credit[*]
  rtr_rx_valid rtr_rx_flit[*] rtr_tx_credit[*] node_rx_valid node_rx_flit[*] node_tx_credit[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_en test_mode}]
set core_outputs [get_ports {link_rx_credit[*] link_tx_valid link_tx_flit[*]
  rtr_rx_credit[*] rtr_tx_valid rtr_tx_flit[*] node_rx_credit[*] node_tx_valid node_tx_flit[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# scan chain 16 and the register port on reg_clk, 5 ns of 10 ns
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[16]}]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# resets
# The pins are asynchronous. Each gets an input delay only so that the
# timer has a start point, and a maximum delay then replaces the clocked
# check.
set_input_delay {*}$core -max 5000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register -max 5000 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
# In test mode rst_n reaches the core flip-flops directly from the pin. It
# is held by the tester during shift and is bounded to 5 ns after its 5 ns
# outside delay, like the test inputs.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, only the bound above.
set_false_path -hold -from [get_ports rst_n]
# In test mode reg_rst_n reaches the register-port flip-flops directly from
# the pin, bounded like rst_n.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n has no hold relation to reg_clk, only the bound above.
set_false_path -hold -from [get_ports reg_rst_n]

# register-port crossing
# The functional crossing stays in place during shift, where no chain spans
# both clocks. Its paths end on D pins that scan_en deselects, so half a
# period bounds them.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so no hold relation applies.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The return crossing to reg_clk is bounded the same way.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The two clocks are asynchronous, so no hold relation applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
