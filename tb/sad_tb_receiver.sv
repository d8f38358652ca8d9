// ==========================================================================
// sad_tb_receiver.sv
// Credit return of a bench receiver
// ==========================================================================

module sad_tb_receiver
  import sad_pkg::*;
  import sad_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  int   depth,
  input  logic withhold,
  input  logic take,
  output logic crd
);

  timeunit 1ns;
  timeprecision 1ps;

  int     wait_count;
  int     owed;
  longint due [$];

  // Full count after the reset wait, then one credit per accepted flit
  // after a delay of credit_delay_min to credit_delay_max cycles
  always @(posedge clk) begin
    if (!rst_n) begin
      crd        <= 1'b0;
      wait_count = CREDIT_WAIT;
      owed       = depth;
      due.delete();
    end else begin
      int ready;
      if (take) begin
        due.push_back(cycle + random_range(credit_delay_min, credit_delay_max) - 1);
      end
      ready = -1;
      foreach (due[i]) begin
        if (ready < 0 && due[i] <= cycle) begin
          ready = i;
        end
      end
      if (wait_count > 0) begin
        wait_count--;
        crd <= 1'b0;
      end else if (withhold) begin
        crd <= 1'b0;
      end else if (owed > 0) begin
        owed--;
        crd <= 1'b1;
      end else if (ready >= 0) begin
        due.delete(ready);
        crd <= 1'b1;
      end else begin
        crd <= 1'b0;
      end
    end
  end

endmodule
