# ==========================================================================
# repair.tcl
# Electrical and timing repair at both corners, legal placement
# ==========================================================================

set stage_input  build/$::env(DESIGN)/5_1_global.odb
set stage_output build/$::env(DESIGN)/5_2_placed.odb
source flow/lib/load.tcl
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers

# Test control trees, ahead of the repair that would chain them
source flow/lib/fanout_tree.tcl
foreach port $tree_ports {
    build_fanout_tree $port $tree_leaf_fanout $tree_branch_fanout $tree_leaf_cell $tree_branch_cell
}

# Block pins whose loads are split by unit
if {[info exists split_pins]} {
    foreach pin $split_pins {
        split_unit_loads $pin $split_own_cell $tree_leaf_cell $tree_leaf_fanout
    }
}
global_connect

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

# Insertion delay and worst stage of each test control tree
file delete -force $build/5_2_placed.rpt.trees
foreach port $tree_ports {
    report_checks -from [get_ports $port] -path_delay min_max -fields {slew cap fanout} -digits 1 \
        >> $build/5_2_placed.rpt.trees
}
source flow/lib/save.tcl
