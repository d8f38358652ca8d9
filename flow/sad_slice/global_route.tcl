# ==========================================================================
# global_route.tcl
# Slice edits on global routes: port registers' clock arrival
# ==========================================================================

# The clock stage brings the port registers within 25 ps of the core
# clock's mean on placement estimates. The tree's wires read differently on
# global routes, as at the cluster (run r22), so the same balancing runs
# again here. Without it, sign-off found two port registers 48.6 ps before
# the mean at SS, against 45.45 ps (run r29).
source flow/lib/clock_balance.tcl

set clock_estimate estimate_on_global_routes
detailed_placement
{*}$clock_estimate

source flow/lib/clock_skew.tcl
balance_port_registers clk 25 {clk clk_sns rst_n scan_en test_mode} BUFx4_ASAP7_75t_L $clock_estimate
