# Top constraints with a slew limit of 2 ps on one scan output, which no driver meets through the port's wire
# Applied to the top's eco.odb, which meets setup and hold with the flow's margins once the clock uncertainty is taken
# off, so that the ECO's repair changes only the few nets around that port and each round is routed and scored quickly.
# The limit stays broken after every repair, so every round must be rejected.

source constraints/mbin_top.sdc
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_max_transition 2 [get_ports {scan_out[40]}]
