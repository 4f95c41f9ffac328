# Top constraints with a fanout limit of 12, below that of the routed top's clock leaf nets
# No repair of the ECO rebuffers a clock net, so every ECO round leaves nets over this limit and must be rejected.

source constraints/mbin_top.sdc
set_max_fanout 12 [current_design]
