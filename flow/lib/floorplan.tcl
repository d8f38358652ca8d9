# ==========================================================================
# floorplan.tcl
# Floorplan stage: outline, pins, macros, taps
# ==========================================================================

set stage_input  build/$::env(DESIGN)/1_synth.v
set stage_output build/$::env(DESIGN)/2_floorplan.odb
source flow/lib/load.tcl
source flow/lib/floorplan_procs.tcl

source flow/$design/floorplan.tcl

# Taps and end caps, rows cut around the macros' halos
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/lib/report.tcl
report_floorplan $build/2_floorplan.rpt
source flow/lib/save.tcl
