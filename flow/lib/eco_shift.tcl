# ==========================================================================
# eco_shift.tcl
# ECO repair of the scan shift mode on a routed database
# ==========================================================================

set stage_input  build/$::env(DESIGN)/6_final.odb
set stage_output build/$::env(DESIGN)/9_eco_shift.odb
set clock_tree_built 1
set mode shift

# Hold at the fast corner alone. With both corners loaded the shift mode's
# clk_sns took the slow latency at FF, and hold repair on global routes put
# nine delay cells on the sensor trim nets for a miss that was not there
# (runs r32 and r33). Shift setup has over 2 ns at SS (run r34).
set mode_corners fast
source flow/lib/load_mode.tcl
source flow/lib/report.tcl
source flow/lib/report_mode.tcl
source flow/lib/eco_edits.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# Legalizer and global routes
# The legalizer is set up on the database before the first buffer goes in:
# without it, insert_buffer stopped the session in its placement (run r14).
remove_fillers
set snapshot [layout_snapshot]
place_changed $snapshot
start_global_routes $build/9_eco_shift_congestion.rpt

# --------------------------------------------------------------------------
# Shift mode on the routed layout
# --------------------------------------------------------------------------

read_layout_parasitics $build/6_final.spef
report_mode shift eco_shift_before $build/9_eco_shift_before.rpt

# Hold against the ECO's margin. Shift paths go through the scan
# multiplexers and the test inputs, which the flow's SDC times only in part
# (scan_en over five cycles, no hold from rst_n).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 -max_utilization 80

# The level's own shift edits
if {[file exists flow/$design/eco_shift.tcl]} {
    source flow/$design/eco_shift.tcl
}

# Legal places, then the changed nets lose their wires and get new routes
place_changed $snapshot
check_placement
unroute_changed $snapshot
global_route -end_incremental

report_mode shift eco_shift_repaired $build/9_eco_shift_repaired.rpt
source flow/lib/save.tcl
