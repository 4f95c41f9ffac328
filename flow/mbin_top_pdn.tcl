# Top power grid

# Rails, core straps and the M8/M9 mesh, with the supply pins on M9
# Cut pitches on V6 and V8 keep pdngen's via arrays at the deck's spacing.
# The four slices draw 149 of the top's 172 mW. With M7 straps every 10.8 um and M8/M9 straps of 1.6 um every 21.6 um,
# the slices' M6 pins read 5.9% of drop on VDD and 6.4% on VSS at sign-off (top of a906073). A trial on that database
# with its grid rebuilt and sign-off's instance powers and bump sites read 1.6% on each rail with M7 straps every 2.7 um
# and M8/M9 straps of 2.0 um every 7.2 um (runs/top_ir.rst). M7 carried 674 um of the top's signal wires, M8 and M9 none.
# M7 straps stay at 0.544 um, a width of the layer's width table; M8 and M9 straps of 2.0 um keep 1.0 um apart, as the
# spacing table wants beside wires over 1 um wide.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 7.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the slices at their M6 pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mbin_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# Cross the staging SRAMs' M4 supply bars with M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Feed the batch table through denser M5 straps and M6 straps of its own
# With the staging macros' grid, its 6 um height met one core M6 strap, and its supply pins read 3.5% of drop at SS
# against 1.5% beside it (ir, runs/top_route.rst).
define_pdn_grid -name table -voltage_domains CORE -macro -cells {fakeram7_64x28} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid table -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
add_pdn_connect -grid table -layers {M6 M7} -cut_pitch {0.078 0.078}
