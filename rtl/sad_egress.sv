// ==========================================================================
// sad_egress.sv
// P4 outbound flit, tracker and error hand-off, egress queues
// ==========================================================================

module sad_egress
  import sad_pkg::*;
#(
  parameter int REQUEST_W = 110
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // P4 request
  input  logic                 p4_vld,
  input  logic [REQUEST_W-1:0] p4_request,
  input  logic                 p4_miss,
  input  logic                 p4_local,
  input  logic                 p4_rs,
  input  logic [2:0]           p4_socket,
  input  logic [1:0]           p4_cluster,
  input  logic [3:0]           p4_channel,

  // Tracker and error queue
  output logic                 alloc_vld,
  output logic [ID_W-1:0]      alloc_id,
  input  logic [TAG_W-1:0]     alloc_tag,
  output logic                 err_vld,
  output logic                 err_ordered,
  output logic [ID_W-1:0]      err_id,
  output logic [TAG_W-1:0]     err_tag,

  // MC request link
  output logic                 mc_req_vld,
  output logic [REQ_W-1:0]     mc_req_flit,
  input  logic                 mc_req_crd,

  // Spine request link
  output logic                 spn_req_vld,
  output logic [REQ_W-1:0]     spn_req_flit,
  input  logic                 spn_req_xc_crd,
  input  logic                 spn_req_rs_crd,

  // Queue fill for admission
  output logic [3:0]           mc_count,
  output logic [3:0]           spine_count
);

  localparam int HEADER_W = RQ_ATTR_MSB + 1;

  logic               ordered;
  logic [TAG_W-1:0]   tag;
  logic [REQ_W-1:0]   flit;

  // Outbound flit
  assign ordered = p4_request[RQ_ORDERED];
  assign tag     = ordered ? alloc_tag : '0;
  assign flit    = {p4_request[REQUEST_W-1:HEADER_W], 2'b00, 1'b0, p4_rs, p4_channel, p4_cluster, p4_socket,
                    tag, p4_request[HEADER_W-1:0]};

  // Tracker entry for every ordered request, hit or miss
  assign alloc_vld = p4_vld && ordered;
  assign alloc_id  = p4_request[RQ_ID_MSB:RQ_ID_LSB];

  // Decode miss
  assign err_vld     = p4_vld && p4_miss;
  assign err_ordered = ordered;
  assign err_id      = p4_request[RQ_ID_MSB:RQ_ID_LSB];
  assign err_tag     = tag;

  // ------------------------------------------------------------------------
  // MC queue
  // ------------------------------------------------------------------------
  logic             mc_new;
  logic             mc_head_vld;
  logic [REQ_W-1:0] mc_head;
  logic             mc_credit;
  logic             mc_send;
  logic             mc_push;
  logic             mc_pop;
  logic             mc_clk;

  assign mc_new  = p4_vld && !p4_miss && p4_local;
  assign mc_send = mc_credit && (mc_head_vld || mc_new);
  assign mc_pop  = mc_send && mc_head_vld;
  assign mc_push = mc_new && !(mc_send && !mc_head_vld);

  sad_fifo #(
    .WIDTH (REQ_W),
    .DEPTH (EGRESS_DEPTH)
  ) u_mc_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (mc_push),
    .push_data (flit),
    .pop       (mc_pop),
    .head_vld  (mc_head_vld),
    .head_data (mc_head),
    .count     (mc_count)
  );

  sad_credit_count u_mc_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (mc_req_crd),
    .spend     (mc_send),
    .available (mc_credit),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_req_vld <= 1'b0;
    end else begin
      mc_req_vld <= mc_send;
    end
  end

  sad_clock_gate u_mc_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (mc_send),
    .scan_en (scan_en),
    .gclk    (mc_clk)
  );

  always_ff @(posedge mc_clk) begin
    if (!rst_n) begin
      mc_req_flit <= '0;
    end else begin
      mc_req_flit <= mc_head_vld ? mc_head : flit;
    end
  end

  // ------------------------------------------------------------------------
  // Spine queue
  // ------------------------------------------------------------------------
  // XC and RS requests share one queue in order, and the head waits for
  // its own agent's credit even when the other agent has credit.
  logic             spine_new;
  logic             spine_head_vld;
  logic [REQ_W-1:0] spine_head;
  logic             spine_to_rs;
  logic             xc_credit;
  logic             rs_credit;
  logic             spine_send;
  logic             spine_push;
  logic             spine_pop;
  logic             spine_clk;

  assign spine_new   = p4_vld && !p4_miss && !p4_local;
  assign spine_to_rs = spine_head_vld ? spine_head[RQ_RS] : p4_rs;
  assign spine_send  = (spine_head_vld || spine_new) && (spine_to_rs ? rs_credit : xc_credit);
  assign spine_pop   = spine_send && spine_head_vld;
  assign spine_push  = spine_new && !(spine_send && !spine_head_vld);

  sad_fifo #(
    .WIDTH (REQ_W),
    .DEPTH (EGRESS_DEPTH)
  ) u_spine_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (spine_push),
    .push_data (flit),
    .pop       (spine_pop),
    .head_vld  (spine_head_vld),
    .head_data (spine_head),
    .count     (spine_count)
  );

  sad_credit_count u_xc_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (spn_req_xc_crd),
    .spend     (spine_send && !spine_to_rs),
    .available (xc_credit),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  sad_credit_count u_rs_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (spn_req_rs_crd),
    .spend     (spine_send && spine_to_rs),
    .available (rs_credit),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spn_req_vld <= 1'b0;
    end else begin
      spn_req_vld <= spine_send;
    end
  end

  sad_clock_gate u_spine_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (spine_send),
    .scan_en (scan_en),
    .gclk    (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    if (!rst_n) begin
      spn_req_flit <= '0;
    end else begin
      spn_req_flit <= spine_head_vld ? spine_head : flit;
    end
  end

endmodule
