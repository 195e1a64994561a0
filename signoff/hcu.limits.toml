# HCU limits from the block implementation specification

kind = "block"
kit = "asap7"

# Ceiling on synthesized size, twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5

# Core clock and register-port clock

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on both clocks

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Link on the west edge, router on the east edge

[[timing.port]]
name = ["link_*", "rtr_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Local node on the south edge, across a channel

[[timing.port]]
name = ["node_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Register port on the north edge, on reg_clk

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Port drive and load in every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained workload: one flit per 16/LANES cycles into the accumulators, no bubble

[[goal]]
figure = "accum_throughput_pct"
value = "bench_accum_flits_per_kcycle * 1.6 / bench_lanes"
min = 100

[[goal]]
figure = "bench_accum_bubbles"
max = 0

# One potential flit per cycle through replication

[[goal]]
figure = "bench_repl_flits_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: die 152.928 x 226.800 um

[[goal]]
figure = "die_area_um2"
max = 34685
