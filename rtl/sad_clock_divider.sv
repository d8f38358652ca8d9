// ==========================================================================
// sad_clock_divider.sv
// Sensor sample clock, core clock divided by 8
// ==========================================================================

module sad_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_sns,
  output logic sns_phase
);

  logic       run;
  logic [1:0] count_low;
  logic       count_high;
  logic       high_next;
  logic       high_next_n;
  logic       phase;
  logic       divided_clk;
  logic       test_mode_n;

  // Held clear for the whole reset. A clear in the first reset cycle alone
  // cannot be told from an unknown power-on state, so the divider would
  // leave a power-on reset in an unknown phase.
  assign run = rst_n;

  // Counter
  always_ff @(posedge clk) begin
    if (run) begin
      count_low <= count_low + 1'b1;
      phase     <= (count_low == 2'd3) && !count_high;
    end else begin
      count_low <= '0;
      phase     <= 1'b0;
    end
  end

  always_comb begin
    if (run) begin
      high_next = count_high ^ (count_low == 2'd3);
    end else begin
      high_next = 1'b0;
    end
  end

  assign high_next_n = !high_next;

  // Clock path from kit cells with fixed names for the constraints
  DFFHQNx2_ASAP7_75t_L u_sns_div (
    .CLK (clk),
    .D   (high_next_n),
    .QN  (count_high)
  );

  BUFx4_ASAP7_75t_L u_sns_buf (
    .A (count_high),
    .Y (divided_clk)
  );

  INVx2_ASAP7_75t_L u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // Test mux, clk in test mode
  AO22x2_ASAP7_75t_L u_sns_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (divided_clk),
    .B2 (test_mode_n),
    .Y  (clk_sns)
  );

  // Every clk cycle starts a clk_sns cycle in test mode
  assign sns_phase = phase || test_mode;

endmodule
