# ==========================================================================
# patch_func.tcl
# Functional mode repair of the ECO patch
# ==========================================================================

set stage_input  build/$::env(DESIGN)/11_patch_shift.odb
set stage_output build/$::env(DESIGN)/12_patch_func.odb
set clock_tree_built 1
source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/eco_edits.tcl
source flow/lib/patch_edits.tcl
set_propagated_clock [all_clocks]

set snapshot [layout_snapshot]
patch_parasitics
report_stage patch_func_before $build/12_patch_func_before.rpt

# Slew and load of the new nets, then setup and hold. Base cells keep
# their sizes, so the repair buffers and sizes new cells alone.
repair_design -slew_margin 5 -cap_margin 5
patch_parasitics
repair_timing -setup -setup_margin 0 -max_utilization 80 -sequence "sizeup,buffer"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
patch_hold_margin
base_dont_touch 0
repair_timing -hold -hold_margin 0 -max_buffer_percent 10 -max_utilization 80
base_dont_touch 1
check_base_masters $snapshot

detailed_placement
check_placement
unroute_changed $snapshot
report_stage patch_func_repaired $build/12_patch_func_repaired.rpt
source flow/lib/save.tcl
