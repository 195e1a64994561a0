# HCU functional mode (ps, fF)

# core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register-port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# test inputs
# The flow leaves scan_en and test_mode free so that scan shift paths also
# get hold repair. Sign-off always holds them.
set test_held [expr {[info exists ::env(SIGNOFF_MODE)] || ![info exists ::env(HCU_TEST_FREE)]}]
if {$test_held} {
  # Scan shift is off in functional mode, so the scan flops take D.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode uses the synchronized resets.
  set_case_analysis 0 [get_ports test_mode]
}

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

# link, west edge
set link_inputs [get_ports {link_rx_valid link_rx_flit[*] link_tx_credit[*]}]
set link_outputs [get_ports {link_rx_credit[*] link_tx_valid link_tx_flit[*]}]
set_input_delay {*}$core -max 355 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 355 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# router, east edge
set router_inputs [get_ports {rtr_rx_valid rtr_rx_flit[*] rtr_tx_credit[*]}]
set router_outputs [get_ports {rtr_rx_credit[*] rtr_tx_valid rtr_tx_flit[*]}]
set_input_delay {*}$core -max 355 $router_inputs
set_input_delay {*}$core -min 0 $router_inputs
set_output_delay {*}$core -max 355 $router_outputs
set_output_delay {*}$core -min 0 $router_outputs

# local node, south edge
set node_inputs [get_ports {node_rx_valid node_rx_flit[*] node_tx_credit[*]}]
set node_outputs [get_ports {node_rx_credit[*] node_tx_valid node_tx_flit[*]}]
set_input_delay {*}$core -max 445 $node_inputs
set_input_delay {*}$core -min 0 $node_inputs
set_output_delay {*}$core -max 445 $node_outputs
set_output_delay {*}$core -min 0 $node_outputs

# register port, north edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# test ports, half the period of the chain's clock
# While the flow leaves scan_en and test_mode free, they are given no outside
# delay, so that their 889 ps setup to every scan flop, which shift never
# needs, does not absorb timing repair. Held, they keep the test budget.
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 444.5 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 444.5 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_input_delay {*}$core -max [expr {$test_held ? 444.5 : 0}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$register -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[16]}]

# resets
# The pins are asynchronous. Each gets an input delay only so that the
# timer has a start point, and a maximum delay then replaces the clocked
# check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register -max 5000 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
# rst_n is asynchronous and enters the core through a two-flop synchronizer.
# One core period bounds the pin-to-synchronizer wire.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, only the bound above.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous and enters the register port through a two-flop
# synchronizer. The bound leaves it 5 ns after its 5 ns outside delay, like
# the other register pins.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n has no hold relation to reg_clk, only the bound above.
set_false_path -hold -from [get_ports reg_rst_n]

# register-port crossing
# The request flag crosses to clk through a two-flop synchronizer and
# qualifies the held address and data, so these paths need only a bound. One
# core period keeps the held fields settled before the flag is seen.
set_max_delay 889 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The held request fields are stable whenever clk samples them.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The done flag returns to reg_clk through a two-flop synchronizer and
# qualifies the held read data, bounded the same way.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The held read data is stable whenever reg_clk samples it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
