// ==========================================================================
// sad_thermal_sensor.sv
// Behavioural model of the thermal sensor macro
// ==========================================================================

module sad_thermal_sensor (
  input  logic       clk,
  input  logic       start,
  input  logic [7:0] trim,
  output logic [9:0] code,
  output logic       done
);

  timeunit 1ns;
  timeprecision 1ps;

  import sad_sensor_env_pkg::*;

  localparam int unsigned HOLD_NS = 50;

  bit   [1:0] slice;
  logic [7:0] trim_sampled;

  // Slice number from the instance path (u_slice0 to u_slice3), 0 elsewhere
  function automatic bit [1:0] slice_from_path(string path);
    bit [1:0] found;
    byte      digit;
    found = 2'd0;
    for (int index = 0; index + 7 < path.len(); index++) begin
      digit = path[index + 7];
      if (path.substr(index, index + 6) == "u_slice" && digit >= "0" && digit <= "3") begin
        found = digit[1:0];
      end
    end
    return found;
  endfunction

  function automatic logic [9:0] result(int unsigned temperature, logic [7:0] trim_value);
    int value;
    if ($isunknown(trim_value)) begin
      return 'x;
    end
    value = int'(temperature) + int'(trim_value) - 128;
    if (value < 0) begin
      value = 0;
    end
    if (value > 1023) begin
      value = 1023;
    end
    return value[9:0];
  endfunction

  // Start and done times
  always @(posedge clk) begin
    if (start === 1'b1) begin
      start_edge_ns[slice] = $realtime;
    end
  end

  always @(posedge done) begin
    done_rise_ns[slice] = $realtime;
  end

  // Starts are sampled only while idle, so a start during a conversion or
  // its output hold is ignored. A dead sensor drops the conversion without
  // a done and is idle again afterwards.
  initial begin
    slice = slice_from_path($sformatf("%m"));
    code  = 'x;
    done  = 1'b0;

    forever begin
      @(posedge clk);
      if (start === 1'b1) begin
        trim_sampled = trim;
        repeat (conversion_ns) #1ns;

        if (!sensor_dead[slice]) begin
          code = result(temperature_code[slice], trim_sampled);
          #1ns;
          done = 1'b1;
          #(HOLD_NS * 1ns);
          done = 1'b0;
          code = 'x;
        end
      end
    end
  end

endmodule
