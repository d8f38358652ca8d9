# ==========================================================================
# sad_cluster_clocks.sdc
# Cluster clocks in functional mode
# ==========================================================================

# Core clock
create_clock -name clk -period 909 [get_ports clk]

# Sensor sample clock, core/8. It is created on the buffer after the divider
# flop, because the tree builder fails on a clock created on the flop's own
# output.
create_generated_clock -name clk_sns -source [get_ports clk] -divide_by 8 \
    [get_pins u_clock_divider.u_sns_buf/Y]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
