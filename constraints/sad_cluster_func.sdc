# ==========================================================================
# sad_cluster_func.sdc
# Cluster sign-off constraints, functional mode
# ==========================================================================

source constraints/sad_cluster_clocks.sdc

# Functional mode: scan and test off, the divider drives clk_sns
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/sad_cluster_boundary.sdc
source constraints/sad_cluster_budgets.sdc
