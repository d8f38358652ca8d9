// ==========================================================================
// sad_credit_count.sv
// Sender credit counter
// ==========================================================================

module sad_credit_count
  import sad_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                credit,
  input  logic                spend,
  output logic                available,
  output logic [CREDIT_W-1:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + CREDIT_W'(credit) - CREDIT_W'(spend);
    end
  end

  assign available = (count != '0);

endmodule
