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

endpackage
