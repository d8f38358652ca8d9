# ==========================================================================
# repair.tcl
# Electrical and timing repair at both corners, legal placement
# ==========================================================================

set stage_input  build/$::env(DESIGN)/5_1_global.odb
set stage_output build/$::env(DESIGN)/5_2_placed.odb
source flow/lib/load.tcl
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization 80

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
source flow/lib/report.tcl
report_stage placed $build/5_2_placed.rpt
source flow/lib/save.tcl
