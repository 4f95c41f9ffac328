# Top constraints with the flush clock stopped

source constraints/mbin_top.sdc

# Stop core_clk at the merger and AXI gate, so that every register behind it has no clock
set_disable_timing -from CLK -to GCLK [get_cells u_slice_clock.u_flush_gate.u_icg]
