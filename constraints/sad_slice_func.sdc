# ==========================================================================
# sad_slice_func.sdc
# Slice sign-off constraints, functional mode
# ==========================================================================

source constraints/sad_slice_clocks.sdc

# Functional mode: scan and test off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/sad_slice_boundary.sdc
source constraints/sad_slice_budgets.sdc
source constraints/sad_slice_sensor.sdc
