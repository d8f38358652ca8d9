# ==========================================================================
# pdn.tcl
# Power grid stage
# ==========================================================================

set stage_input  build/$::env(DESIGN)/3_scan.odb
set stage_output build/$::env(DESIGN)/4_pdn.odb
source flow/lib/load.tcl

# Supplies of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$design/pdn.tcl
pdngen
global_connect

check_power_grid -net VDD
check_power_grid -net VSS
source flow/lib/save.tcl
