# HCU sign-off configuration

include = ["signoff/hcu.limits.toml", "signoff/hcu_bumps.toml"]
design = "design.json"

# The block has about 120,000 placed instances, so every tool gets four
# times its usual time before it is stopped.
patience = 4

[files]
synth = "build/flow/results/asap7/hcu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hcu/base/6_final.odb"
gds = "build/flow/results/asap7/hcu/base/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Partial-sum buffer macro

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macro/fakeregfile_128x64.sv"]

# Test ports, the project's own budget: input and output delay of half the
# period of the chain's clock, which is 5 ns of 10 ns in shift. Functional
# mode times them the same way, as 444.5 ps of the 889 ps core clock and
# 5 ns of reg_clk for chain 16.

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Functional ports in shift mode, the project's own budget: the tester
# drives and samples them at half of the 10 ns shift period, like the scan
# ports.

[[timing.port]]
name = ["link_*", "rtr_*", "node_*", "reg_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Register-port handshake

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.done"]
reason = "four-phase request flag into clk and done flag back into reg_clk, each through hcu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.rdata_hold"]
reason = "request fields held from the edge that raises the request flag and read data held before the done flag rises, each taken only when the synchronized flag qualifies it"

# Resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each synchronized into its own domain by hcu_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode replaces each synchronized reset by its pin, which the tester holds during shift"

# Scan added in the layout

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after the floorplan and the chains are stitched after global placement; scan_in is unread and scan_out tied low in the RTL"
