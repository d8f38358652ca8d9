# ==========================================================================
# sad_slice_clocks.sdc
# Slice clocks in functional mode
# ==========================================================================

# Core clock
create_clock -name clk -period 909 [get_ports clk]

# Sensor sample clock, core/8 from the divider at the cluster
create_clock -name clk_sns -period 7272 [get_ports clk_sns]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
