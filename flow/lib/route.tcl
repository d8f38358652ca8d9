# ==========================================================================
# route.tcl
# Detailed routing stage and antenna check
# ==========================================================================

# The global route stage's database, or the level's shift repair of it
set route_input  [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "7_groute"}]
set stage_input  build/$::env(DESIGN)/$route_input.odb
set stage_output build/$::env(DESIGN)/8_route.odb
set clock_tree_built 1
source flow/lib/load.tcl
set_thread_count $::env(ROUTE_THREADS)

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/8_route_drc.rpt -verbose 1

# The kit's technology LEF has no antenna rules, so this check reads zero
check_antennas -report_file $build/8_route_antenna.rpt
source flow/lib/save.tcl
