// ==========================================================================
// sad_spine_agent.sv
// Cross-cluster or remote-socket agent model
// ==========================================================================

module sad_spine_agent
  import sad_pkg::*;
  import sad_ref_pkg::*;
  import sad_tb_pkg::*;
#(
  parameter int AGENT = XC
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

  localparam route_e ROUTE = (AGENT == XC) ? ROUTE_XC : ROUTE_RS;

  int             credits;
  bit             in_packet;
  longint         due [$];
  bit [RSP_W-1:0] pending [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      credits   = 0;
      in_packet = 1'b0;
      due.delete();
      pending.delete();
      rsp_vld  <= intrude;
      rsp_flit <= random64();
    end else begin
      int available;
      int chosen;
      bit sent;

      // Accept a request or a telemetry packet
      if (req_vld) begin
        request_out(ROUTE, -1, req_flit);
        if (!(AGENT == XC && req_flit[RQ_TELEM])) begin
          sad_request      request;
          bit [PARK_W-1:0] token;
          bit [RSP_W-1:0]  flit;
          int              latency;
          token   = req_flit[RQ_PAYLOAD_MSB:RQ_PAYLOAD_LSB];
          request = find_request(token);
          latency = (request != null && request.latency >= 0) ? request.latency
                  : random_range(spine_latency_min[AGENT], spine_latency_max[AGENT]);
          flit = agent_response(req_flit, response_opcode(AGENT == XC), token);
          response_made(flit);
          due.push_back(cycle + latency - 1);
          pending.push_back(flit);
        end
      end

      // Configuration first, and a write's data flit right after its header
      available = credits + int'(rsp_crd);
      sent = 1'b0;
      if (available > 0 && AGENT == XC && config_queue.size() != 0) begin
        bit [RSP_W-1:0] flit;
        flit = config_queue.pop_front();
        if (in_packet) begin
          in_packet = 1'b0;
        end else begin
          in_packet = (flit[RS_OPC_MSB:RS_OPC_LSB] == OPC_CFG) && !flit[CH_COMMIT];
        end
        xc_response_flit(flit);
        rsp_vld  <= 1'b1;
        rsp_flit <= flit;
        sent = 1'b1;
      end else if (available > 0 && !spine_hold[AGENT] && !in_packet) begin
        chosen = -1;
        foreach (due[i]) begin
          if (due[i] <= cycle && (chosen < 0 || due[i] < due[chosen])) begin
            chosen = i;
          end
        end
        if (chosen >= 0) begin
          sad_request answered;
          answered = find_request(pending[chosen][RS_PAYLOAD_MSB:RS_PAYLOAD_LSB]);
          if (answered != null) begin
            answered.response_cycle = cycle + 1;
          end
          if (AGENT == XC) begin
            xc_response_flit(pending[chosen]);
          end
          rsp_vld  <= 1'b1;
          rsp_flit <= pending[chosen];
          due.delete(chosen);
          pending.delete(chosen);
          sent = 1'b1;
        end
      end
      if (sent) begin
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
    .depth    (spine_req_depth[AGENT]),
    .withhold (spine_withhold[AGENT]),
    .take     (req_vld),
    .crd      (req_crd)
  );

endmodule
