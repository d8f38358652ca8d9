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

# Sensor start and trim at the sensor clock's phase. The readout launches
# them from core clock registers that the sensor clock reaches the slice
# pins within 15 ps of, and their clock-to-output alone is over 30 ps at
# FF (run r28), so they never change before the sensor clock's edge at the
# pin. Counted from that edge, the slice holds them past its own sensor
# clock tree. Counted from the core clock's mean only, it held nothing, and
# the cluster missed hold by 2.6 ps in shift (run r28).
set_input_delay -clock clk_sns -min 0 -add_delay [get_ports {sns_start sns_trim[*]}]
