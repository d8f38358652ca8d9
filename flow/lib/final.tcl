# ==========================================================================
# final.tcl
# Fill, final database, DEF and netlist, extracted timing
# ==========================================================================

set stage_input  build/$::env(DESIGN)/8_route.odb
set stage_output build/$::env(DESIGN)/6_final.odb
set clock_tree_built 1
source flow/lib/load.tcl
set_thread_count 8

# Filler cells on every row, taps kept
filler_placement $fill_cells
global_connect
check_placement

# Database and DEF go out before extraction, which drops the router's patches
write_db $stage_output
write_def [file rootname $stage_output].def
write_verilog [file rootname $stage_output].v

# Extracted parasitics, the kit having one set of rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}

# Budgets' mean clock arrival on the extracted wires, as sign-off takes it
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

source flow/lib/report.tcl
report_stage final $build/6_final.rpt
report_clock_skew > $build/6_final.rpt.skew
report_clock_latency > $build/6_final.rpt.latency
