// ==========================================================================
// sad_sensor_env_pkg.sv
// Temperatures and faults seen by the sensor models
// ==========================================================================

package sad_sensor_env_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Per slice, indexed by slice number
  int unsigned temperature_code [4] = '{300, 300, 300, 300};
  bit          sensor_dead      [4] = '{0, 0, 0, 0};

  // Start to code valid
  int unsigned conversion_ns = 200;

  // Latest clock edge with start high and latest done rise of each
  // sensor, written by the model for the testbench's latency check
  realtime     start_edge_ns    [4] = '{-1.0, -1.0, -1.0, -1.0};
  realtime     done_rise_ns     [4] = '{-1.0, -1.0, -1.0, -1.0};

endpackage
