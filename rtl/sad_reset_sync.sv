// ==========================================================================
// sad_reset_sync.sv
// Core reset synchronizer and distribution
// ==========================================================================

module sad_reset_sync #(
  parameter int SLICES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              top_rst_n
);

  logic synced_rst_n;
  logic core_rst_n;

  sad_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (synced_rst_n)
  );

  // The tester drives reset straight from the pin in test mode
  assign core_rst_n = test_mode ? rst_n : synced_rst_n;

  // Distribution registers, kept apart so that each slice gets its own
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[slice] <= core_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_rst_n <= core_rst_n;
  end

endmodule
