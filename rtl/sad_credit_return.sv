// ==========================================================================
// sad_credit_return.sv
// Receiver credit return with reset wait
// ==========================================================================

module sad_credit_return
  import sad_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int CNT_W = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic entry_freed,
  output logic credit
);

  localparam int WAIT_W = $clog2(CREDIT_WAIT + 1);

  logic [WAIT_W-1:0] wait_count;
  logic [CNT_W-1:0]  owed;
  logic              waiting;

  assign waiting = (wait_count != '0);

  // Full count after the wait, then one credit for each freed entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= WAIT_W'(CREDIT_WAIT);
      owed       <= CNT_W'(DEPTH);
      credit     <= 1'b0;
    end else begin
      if (waiting) begin
        wait_count <= wait_count - 1'b1;
      end
      credit <= !waiting && (owed != '0);
      owed   <= owed + CNT_W'(entry_freed) - CNT_W'(!waiting && owed != '0);
    end
  end

endmodule
