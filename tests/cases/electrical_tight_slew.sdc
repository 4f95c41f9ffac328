# Slice constraints with a slew limit of 150 ps, below what the routed slice meets

source constraints/mbin_slice.sdc
set_max_transition 150 [current_design]
