# ==========================================================================
# global_route_shift.tcl
# Scan shift hold repair on global routes, at the fast corner
# ==========================================================================

# The flow's SDC leaves hold on the readout's paths into the slices to the
# shift and func sign-off modes, which time one corner a session. In shift
# the test mux brings the core clock to the slices' clk_sns pins, and the
# routed cluster of r29 missed hold there by 6.5 ps at FF on 16 sns_trim
# endpoints. This session times the shift mode with its sign-off SDC on
# global routes and repairs its hold before the detailed route.
#
# Only the fast corner is loaded. With both, the shift mode's clk_sns got
# the slow corner's latency at the fast one too (434 ps for 303 ps at the
# slices' clk_sns pins), and hold repair put nine delay cells on the
# readout's sns_start and sns_trim nets for a miss of -28.0 ps that a
# session of the fast corner alone reads as +105.8 ps (runs r32 and r33).
# Those cells cost every slice 84 ps of its sensor input budget.
set stage_input  build/$::env(DESIGN)/7_groute.odb
set stage_output build/$::env(DESIGN)/7_groute_shift.odb
set clock_tree_built 1
set mode shift
set mode_corners fast
source flow/lib/load_mode.tcl
source flow/lib/report.tcl
source flow/lib/report_mode.tcl
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# Legalizer and fresh global routes
detailed_placement
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/7_groute_shift_congestion.rpt
global_route -start_incremental
estimate_parasitics -global_routing
report_mode shift groute_shift_before $build/7_groute_shift_before.rpt

# Hold only. The shift mode's 5 ns period hides the func setup of every
# path that it shares with func, so the margin stays below the func hold
# that the global route stage leaves (+9.5 ps at FF in r32), and paths
# that func already holds get no delay here.
set shift_hold_margin 8
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent 2 -max_utilization 80
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/7_groute_shift_congestion.rpt
estimate_parasitics -global_routing
report_mode shift groute_shift $build/7_groute_shift.rpt
source flow/lib/save.tcl
