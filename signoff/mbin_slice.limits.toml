# Mataro-BIN slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the planned 28,000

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

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0

# outline at RTL freeze: 133.056 x 96.12 um (1.38:1) at 54% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 12790
