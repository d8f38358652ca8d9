# ==========================================================================
# eco.tcl
# Cluster ECO edits on its routed database
# ==========================================================================

# Slew and load on the extracted wires, for what the global route stage's
# margin leaves (25% let one 62-load net of the RS station over the limit
# in run r24; 40% left none in run r27). Nets the repair changes are
# estimated from global routes.
repair_design -slew_margin 5 -cap_margin 5
read_layout_parasitics $build/6_final.spef

# Setup, then hold, on the routed layout
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 80 -sequence "vt_swap,sizeup"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
# Hold to 10 ps: the ECO routes every signal net again from global
# routes, which moved the slice's hold at FF from +8.2 to +6.7 ps (run
# r32), and r34's one miss (-8.4 ps at FF, the XC credit counter) had lost
# 21.5 ps between global routes and the routed layout.
set cluster_eco_hold_margin 10
repair_timing -hold -hold_margin $cluster_eco_hold_margin -max_buffer_percent 10 -max_utilization 80
