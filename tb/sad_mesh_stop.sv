// ==========================================================================
// sad_mesh_stop.sv
// Mesh stop model of one slice
// ==========================================================================

module sad_mesh_stop
  import sad_pkg::*;
  import sad_ref_pkg::*;
  import sad_tb_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  output logic             req_vld,
  output logic [REQ_W-1:0] req_flit,
  input  logic             req_crd,

  input  logic             rsp_vld,
  input  logic [RSP_W-1:0] rsp_flit,
  output logic             rsp_crd
);

  timeunit 1ns;
  timeprecision 1ps;

  int credits;

  // Requests, one per cycle while a credit is held
  always @(posedge clk) begin
    if (!rst_n) begin
      credits = 0;
      req_vld  <= intrude;
      req_flit <= {random64(), random64()};
    end else begin
      int available;
      available = credits + int'(req_crd);
      if (available > 0 && mesh_queue[SLICE].size() != 0 && !mesh_pause[SLICE]) begin
        sad_request request;
        request = mesh_queue[SLICE].pop_front();
        request_sent(request);
        req_vld  <= 1'b1;
        req_flit <= request.flit;
        credits  = available - 1;
      end else begin
        req_vld  <= 1'b0;
        req_flit <= {random64(), random64()};
        credits  = available;
      end
    end
  end

  // Responses
  always @(posedge clk) begin
    if (rst_n && rsp_vld) begin
      mesh_response(SLICE, rsp_flit);
    end
  end

  sad_tb_receiver u_receiver (
    .clk      (clk),
    .rst_n    (rst_n),
    .depth    (mesh_rsp_depth[SLICE]),
    .withhold (mesh_withhold[SLICE]),
    .take     (rsp_vld),
    .crd      (rsp_crd)
  );

endmodule
