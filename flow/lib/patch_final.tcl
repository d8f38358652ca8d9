# ==========================================================================
# patch_final.tcl
# Fill, database, netlist and extraction of the ECO patch
# ==========================================================================

set stage_input  build/$::env(DESIGN)/13_patch_route.odb
set stage_output build/$::env(DESIGN)/14_patch.odb
set clock_tree_built 1
source flow/lib/load.tcl
source flow/lib/report.tcl

# Base cells leave the ECO as placed cells, as the base had them
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    $inst setDoNotTouch 0
}

filler_placement $fill_cells
global_connect
check_placement

# Database and DEF go out before extraction, which drops the router's patches
write_db $stage_output
write_def [file rootname $stage_output].def
write_verilog [file rootname $stage_output].v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/14_patch.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/14_patch.spef
}
set_propagated_clock [all_clocks]
report_stage patch $build/14_patch.rpt
report_clock_skew > $build/14_patch.rpt.skew
report_clock_latency > $build/14_patch.rpt.latency
