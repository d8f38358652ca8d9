# ==========================================================================
# place.tcl
# Global placement, scan stitching and port buffers
# ==========================================================================

set stage_input  build/$::env(DESIGN)/4_pdn.odb
set stage_output build/$::env(DESIGN)/5_1_global.odb
source flow/lib/load.tcl
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# Fences steer global placement only. Repair, clock and hold buffers join no
# group, so the fences go before any of them has to be legalized.
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# Chains follow the placement
source flow/lib/scan_chains.tcl
stitch_chains [flops_by_location $scan_stripe] $scan_ports

buffer_ports -inputs -outputs -buffer_cell $port_buffer

estimate_parasitics -placement
source flow/lib/report.tcl
report_stage global_place $build/5_1_global.rpt
source flow/lib/save.tcl
