# HCU sign-off configuration

include = ["signoff/hcu.limits.toml", "signoff/hcu_bumps.toml"]
design = "design.json"

# The block has about 120,000 placed instances, so every tool gets four
# times its usual time before it is stopped.
patience = 4

# The routed layout is the hold ECO's on the last threshold-voltage
# round's layout (make signoff passes -D variant=eco7), the
# threshold-voltage round's on the area round's layout (eco6), the area
# round's (eco5),
# the threshold-voltage round's after the second timing round (eco4), the
# third, second or first timing ECO round's (eco3, eco2, eco) or the base
# flow's (base). All share the synthesized netlist.
[vars]
variant = "eco7"

[files]
synth = "build/flow/results/asap7/hcu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hcu/$variant/6_final.odb"
gds = "build/flow/results/asap7/hcu/$variant/6_final.gds"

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
reason = "request fields held from the edge that raises the request flag until the flag falls; read data loaded once for each request flag, before the done flag rises, and kept through a core reset until the flag falls; each taken only when the synchronized flag qualifies it"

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

# Ports that the interface leaves constant or unread

[[allow]]
what = "constant_output"
names = ["link_tx_flit[29]"]
reason = "the turned bit of every link_tx copy is 0 (HCU interface, section Potential flits)"

[[allow]]
what = "constant_output"
names = [
  "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]",
  "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]",
  "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]",
  "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"
]
reason = "the widest register has 16 bits (HCU interface, section Registers), so read data bits 31 to 16 are always 0"

[[allow]]
what = "unread_input"
names = ["link_rx_flit[29]", "node_rx_flit[29]"]
reason = "link_rx and node_rx carry charge flits, and the turned bit has a meaning only for potential flits (HCU interface, section Flit); a combined flit is sent with turned 0"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
  "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
  "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
  "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
  "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
  "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "the widest writable field is TAG_BASE[8:0] (HCU interface, section Registers), so write data bits 31 to 9 are ignored"

[[allow]]
what = "unread_input"
names = ["rtr_tx_credit[3]"]
reason = "credits from the router are indexed {class, VC}, and the unit sends potential copies to the router on VC 0 only (HCU interface, section Potential flits), so the potential VC 1 credit is never used"
