// ==========================================================================
// sad_clock_gate.sv
// Integrated clock gate wrapper
// ==========================================================================

module sad_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // Open while reset is asserted, so synchronous resets behind the gate act
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | ~rst_n),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
