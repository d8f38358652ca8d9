// ==========================================================================
// sad_route.sv
// P3 target entry and route decode
// ==========================================================================

module sad_route
  import sad_pkg::*;
#(
  parameter int REQUEST_W = 110
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // P3 request and target entry
  input  logic                 p3_vld,
  input  logic [REQUEST_W-1:0] p3_request,
  input  logic                 p3_miss,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          target_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // Slice identity
  input  logic [2:0]           slice_socket,
  input  logic [1:0]           slice_cluster,

  // P4 request
  output logic                 p4_vld,
  output logic [REQUEST_W-1:0] p4_request,
  output logic                 p4_miss,
  output logic                 p4_local,
  output logic                 p4_rs,
  output logic [2:0]           p4_socket,
  output logic [1:0]           p4_cluster,
  output logic [3:0]           p4_channel
);

  logic [2:0] socket;
  logic [1:0] cluster;
  logic [3:0] channel;
  logic       p4_clk;

  assign socket  = target_entry[2:0];
  assign cluster = target_entry[4:3];
  assign channel = target_entry[8:5];

  // P4 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_vld <= 1'b0;
    end else begin
      p4_vld <= p3_vld;
    end
  end

  sad_clock_gate u_p4_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (p3_vld),
    .scan_en (scan_en),
    .gclk    (p4_clk)
  );

  // Other socket to RS, other cluster of this socket to XC, else the MC
  always_ff @(posedge p4_clk) begin
    p4_request <= p3_request;
    p4_miss    <= p3_miss;
    p4_local   <= socket == slice_socket && cluster == slice_cluster;
    p4_rs      <= socket != slice_socket;
    p4_socket  <= socket;
    p4_cluster <= cluster;
    p4_channel <= channel;
  end

endmodule
