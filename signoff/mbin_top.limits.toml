# Mataro-BIN top: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the planned 15,000 of the top's own logic

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# primitive port, near neighbour
[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AXI4 write channels, far fabric
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# register port, against reg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% rail budget; each slice keeps 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x28 = 0.6

# sustained workload: tile columns merged per core cycle, whole block
[[goal]]
figure = "bench_merge_rate"
min = 2.0

# core cycles from an accepted close to the batch's first W beat
[[goal]]
figure = "bench_flush_latency"
max = 20

# outline at RTL freeze: 417.096 x 208.44 um (2.00:1) around the 2 x 2 slice cluster, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 86940
