// ==========================================================================
// sad_mc_agent.sv
// Memory controller model of one slice
// ==========================================================================

module sad_mc_agent
  import sad_pkg::*;
  import sad_ref_pkg::*;
  import sad_tb_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req_vld,
  input  logic [REQ_W-1:0] req_flit,
  output logic             req_crd,

  output logic             rsp_vld,
  output logic [RSP_W-1:0] rsp_flit,
  input  logic             rsp_crd
);

  timeunit 1ns;
  timeprecision 1ps;

  int             credits;
  longint         due [$];
  bit [RSP_W-1:0] pending [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      credits = 0;
      due.delete();
      pending.delete();
      rsp_vld  <= intrude;
      rsp_flit <= random64();
    end else begin
      int available;
      int chosen;

      // Accept a request and schedule its response
      if (req_vld) begin
        sad_request     request;
        bit [PARK_W-1:0] token;
        bit [RSP_W-1:0]  flit;
        int              latency;
        request_out(ROUTE_MC, SLICE, req_flit);
        token   = req_flit[RQ_PAYLOAD_MSB:RQ_PAYLOAD_LSB];
        request = find_request(token);
        latency = (request != null && request.latency >= 0) ? request.latency
                : random_range(mc_latency_min[SLICE], mc_latency_max[SLICE]);
        flit = agent_response(req_flit, response_opcode(1'b0), token);
        response_made(flit);
        due.push_back(cycle + latency - 1);
        pending.push_back(flit);
      end

      // Oldest due response while a credit is held
      available = credits + int'(rsp_crd);
      chosen = -1;
      if (available > 0 && !mc_hold[SLICE]) begin
        foreach (due[i]) begin
          if (due[i] <= cycle && (chosen < 0 || due[i] < due[chosen])) begin
            chosen = i;
          end
        end
      end
      if (chosen >= 0) begin
        sad_request answered;
        answered = find_request(pending[chosen][RS_PAYLOAD_MSB:RS_PAYLOAD_LSB]);
        if (answered != null) begin
          answered.response_cycle = cycle + 1;
        end
        rsp_vld  <= 1'b1;
        rsp_flit <= pending[chosen];
        due.delete(chosen);
        pending.delete(chosen);
        credits = available - 1;
      end else begin
        rsp_vld  <= 1'b0;
        rsp_flit <= random64();
        credits = available;
      end
    end
  end

  sad_tb_receiver u_receiver (
    .clk      (clk),
    .rst_n    (rst_n),
    .depth    (mc_req_depth[SLICE]),
    .withhold (mc_withhold[SLICE]),
    .take     (req_vld),
    .crd      (req_crd)
  );

endmodule
