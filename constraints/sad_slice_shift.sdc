# ==========================================================================
# sad_slice_shift.sdc
# Slice sign-off constraints, scan shift mode
# ==========================================================================

# Clocks at 200 MHz
create_clock -name clk     -period 5000 [get_ports clk]
create_clock -name clk_sns -period 5000 [get_ports clk_sns]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Test mode on. scan_en stays free, so clocks pass the clock gates and the
# shift paths between gated flops are timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/sad_slice_boundary.sdc

# Tester side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

source constraints/sad_slice_sensor.sdc
