# ==========================================================================
# clock.tcl
# Clock tree stage, with setup and hold repair at both corners
# ==========================================================================

set stage_input  build/$::env(DESIGN)/5_2_placed.odb
set stage_output build/$::env(DESIGN)/6_clock.odb
source flow/lib/load.tcl
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
source flow/$design/clock.tcl
detailed_placement

# Port budgets follow the tree, so the constraints are read again with it,
# on wire estimates. Read on cell delays alone, the register taken as the
# budgets' mean was 12 ps before the mean at FF (run r28).
set clock_tree_built 1
estimate_parasitics -placement
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

repair_timing -setup -setup_margin $setup_margin -max_utilization 80

# The kit's HB delay cells, barred by the platform's *xp* rule, give hold
# repair more delay per cell than buffers
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -max_utilization 80

# A delay cell put at the root of a bus bit drives all of the bit's loads,
# eight queue entries across both stations at the cluster, with up to
# 491 ps of slew (run r18). Slew and load are repaired after hold, with a
# margin for the routed wire.
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
check_placement

estimate_parasitics -placement
source flow/lib/report.tcl
report_stage clock $build/6_clock.rpt
report_clock_skew > $build/6_clock.rpt.skew
source flow/lib/save.tcl
