# ==========================================================================
# global_route.tcl
# Global routing stage
# ==========================================================================

set stage_input  build/$::env(DESIGN)/6_clock.odb
set stage_output build/$::env(DESIGN)/7_groute.odb
set clock_tree_built 1
source flow/lib/load.tcl
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 \
    -congestion_report_file $build/7_groute_congestion.rpt -verbose

# Repair with routed wire estimates; the placement changes are routed
# incrementally
estimate_parasitics -global_routing
source flow/lib/report.tcl
report_stage global_route $build/7_groute_before_repair.rpt

global_route -start_incremental

# Level's own edits on global routes
if {[file exists flow/$design/global_route.tcl]} {
    source flow/$design/global_route.tcl
}

# The budgets' mean clock arrival is taken again on the global routes
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization 80
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -max_utilization 80

# Level's own edits after repair
if {[file exists flow/$design/global_route_repaired.tcl]} {
    source flow/$design/global_route_repaired.tcl
}

set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/7_groute_congestion.rpt

estimate_parasitics -global_routing
report_stage global_route $build/7_groute.rpt
source flow/lib/save.tcl
