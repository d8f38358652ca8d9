/* ==========================================================================
 * sad_thermal_sensor_ss.lib
 * Thermal sensor timing view, SS 0.63 V 100 C
 * ========================================================================== */

library (sad_thermal_sensor_ss) {
  technology (cmos);
  delay_model : table_lookup;

  /* Units */
  time_unit               : "1ps";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1mW";

  /* Operating point */
  nom_process     : 1;
  nom_temperature : 100;
  nom_voltage     : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);

  operating_conditions (PVT_0P63V_100C) {
    process     : 1;
    temperature : 100;
    voltage     : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  /* Thresholds as in the standard cell libraries */
  input_threshold_pct_rise      : 50;
  input_threshold_pct_fall      : 50;
  output_threshold_pct_rise     : 50;
  output_threshold_pct_fall     : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library      : 1;

  default_max_transition     : 320;
  default_cell_leakage_power : 0;
  default_fanout_load        : 1;

  type (sad_thermal_sensor_trim) {
    base_type  : array;
    data_type  : bit;
    bit_width  : 8;
    bit_from   : 7;
    bit_to     : 0;
    downto     : true;
  }

  type (sad_thermal_sensor_code) {
    base_type  : array;
    data_type  : bit;
    bit_width  : 10;
    bit_from   : 9;
    bit_to     : 0;
    downto     : true;
  }

  cell (sad_thermal_sensor) {
    area               : 81.285;
    is_macro_cell      : true;
    dont_touch         : true;
    dont_use           : true;
    interface_timing   : true;
    cell_leakage_power : 0.5;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type      : primary_power;
    }

    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type      : primary_ground;
    }

    /* Sample clock */
    pin (clk) {
      direction          : input;
      clock              : true;
      capacitance        : 1.0;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
    }

    /* Sampled inputs */
    pin (start) {
      direction          : input;
      capacitance        : 1.0;
      related_power_pin  : VDD;
      related_ground_pin : VSS;

      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("60"); }
        fall_constraint (scalar) { values ("60"); }
      }

      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("30"); }
        fall_constraint (scalar) { values ("30"); }
      }
    }

    bus (trim) {
      bus_type           : sad_thermal_sensor_trim;
      direction          : input;
      capacitance        : 1.0;
      related_power_pin  : VDD;
      related_ground_pin : VSS;

      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("60"); }
        fall_constraint (scalar) { values ("60"); }
      }

      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("30"); }
        fall_constraint (scalar) { values ("30"); }
      }
    }

    /* Outputs of the sensor's own oscillator. They have no arc to clk and
     * must be synchronized by the reader. */
    bus (code) {
      bus_type           : sad_thermal_sensor_code;
      direction          : output;
      max_capacitance    : 20;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
    }

    pin (done) {
      direction          : output;
      max_capacitance    : 20;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
    }
  }
}
