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

  // clk_sns stops during reset, so these take the readout's reset values
  // at the first clk_sns edge after it. A conversion that a stale start
  // begins at that edge is one the readout ignores.
  always_ff @(posedge clk_sns) begin
    sensor_start <= sns_start;
    sensor_trim  <= sns_trim;
  end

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
