// ==========================================================================
// sad_sensor_if.sv
// Thermal sensor start, trim and code capture
// ==========================================================================

module sad_sensor_if
  import sad_pkg::*;
(
  input  logic              clk,
  input  logic              clk_sns,
  input  logic              rst_n,

  // Readout side
  input  logic              sns_start,
  input  logic [TRIM_W-1:0] sns_trim,
  output logic [CODE_W-1:0] sns_code,
  output logic              sns_valid,

  // Sensor macro side
  output logic              sensor_start,
  output logic [TRIM_W-1:0] sensor_trim,
  input  logic [CODE_W-1:0] sensor_code,
  input  logic              sensor_done
);

  // ========================================================================
  // Start and trim, clk_sns flops beside the macro
  // ========================================================================

  // clk_sns stops during reset, so these flops keep their values through
  // it and load the readout's at the first clk_sns edge after it, where
  // sns_start is still 0: the readout raises it only in the cycle after a
  // clk_sns edge. The sensor samples start at that same edge, so start_q
  // alone could hand it a start left from before the reset, or a random
  // one after power-up. start_armed is 0 from reset until start_q reads 0
  // in a clk cycle, which is at the latest the cycle after that first edge,
  // and the sensor's start is start_q gated by it. The sensor therefore
  // sees no start before the readout's first, whatever these flops held.
  logic start_q;
  logic start_armed;

  always_ff @(posedge clk_sns) begin
    start_q     <= sns_start;
    sensor_trim <= sns_trim;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
    end else if (!start_q) begin
      start_armed <= 1'b1;
    end
  end

  assign sensor_start = start_q && start_armed;

  // ========================================================================
  // Done synchronizer and code capture
  // ========================================================================

  logic done_sync;
  logic done_seen;
  logic done_rise;

  sad_sync u_done_sync (
    .clk      (clk),
    .async_in (sensor_done),
    .sync_out (done_sync)
  );

  // Reset leaves done_seen set, so a done already high when reset ends
  // gives no reading
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b1;
    end else begin
      done_seen <= done_sync;
    end
  end

  assign done_rise = done_sync && !done_seen;

  // The code is held 50 ns after done, far longer than the synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sns_code  <= '0;
      sns_valid <= 1'b0;
    end else begin
      sns_valid <= done_rise;
      if (done_rise) begin
        sns_code <= sensor_code;
      end
    end
  end

endmodule
