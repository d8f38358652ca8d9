# ==========================================================================
# sad_slice_sensor.sdc
# Asynchronous sensor outputs
# ==========================================================================

# done and code have no arcs in the sensor's Liberty, so OpenSTA warns that
# they are no start points, yet times the bounds below from them
set sensor_outputs [get_pins {u_sensor/done u_sensor/code[*]}]

# done and code come from the sensor's own oscillator. done passes the
# two-flop synchronizer and code is captured at least two clk cycles after
# done reaches the first stage, so one clk period bounds both wires.
set_max_delay 909 -ignore_clock_latency -from $sensor_outputs

# No hold check, because the sensor's outputs have no launching clock
set_false_path -hold -from $sensor_outputs
