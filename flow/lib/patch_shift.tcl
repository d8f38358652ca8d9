# ==========================================================================
# patch_shift.tcl
# Scan shift hold repair of the ECO patch
# ==========================================================================

set stage_input  build/$::env(DESIGN)/10_patch.odb
set stage_output build/$::env(DESIGN)/11_patch_shift.odb
set clock_tree_built 1
set mode shift

# Hold at FF alone, as in the base's own shift repair
set mode_corners fast
source flow/lib/load_mode.tcl
source flow/lib/report.tcl
source flow/lib/report_mode.tcl
source flow/lib/eco_edits.tcl
source flow/lib/patch_edits.tcl
set_propagated_clock [all_clocks]

# The base's extraction, with estimates on the nets that the patch changed
set snapshot [layout_snapshot]
patch_parasitics
report_mode shift patch_shift_before $build/11_patch_shift_before.rpt

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
patch_hold_margin
base_dont_touch 0
repair_timing -hold -hold_margin 0 -max_buffer_percent 10 -max_utilization 80
base_dont_touch 1
check_base_masters $snapshot

detailed_placement
check_placement
unroute_changed $snapshot
report_mode shift patch_shift_repaired $build/11_patch_shift_repaired.rpt
source flow/lib/save.tcl
