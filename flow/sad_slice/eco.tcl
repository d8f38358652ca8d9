# ==========================================================================
# eco.tcl
# Slice ECO edits on its routed database
# ==========================================================================

# Setup by Vt swaps alone, then hold, on the routed layout. A swap keeps
# the cell's footprint and wires, so a repair of setup alone needs no new
# route. Scan chain 0 ended on the spine valid's register in run r42, whose
# clock is 28 ps after the mean, and missed the scan_out budget by 12 ps.
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 80 -sequence "vt_swap"
swap_path_vt $eco_setup_margin
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 -max_utilization 80
