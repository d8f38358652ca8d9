// ==========================================================================
// sad_rsp_queue.sv
// Response input queue with credit return
// ==========================================================================

module sad_rsp_queue
  import sad_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Response link in, slice field not stored
  input  logic             rsp_vld,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RSP_W-1:0] rsp_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             rsp_crd,

  // Head
  input  logic             pop,
  output logic             head_vld,
  output logic             head_ordered,
  output logic [TAG_W-1:0] head_tag,
  output logic [RSP_W-1:0] head_flit
);

  localparam int DATA_W = PARK_W + ID_W + 2;

  logic [PARK_W-1:0] head_payload;
  logic [ID_W-1:0]   head_id;
  logic [1:0]        head_opc;

  // Ordered bit and tag have their own queue with the head in flops, so
  // the send_ok lookup starts at a register
  sad_rsp_order_queue #(
    .DEPTH (RSP_IN_DEPTH)
  ) u_order_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (rsp_vld),
    .push_ordered (rsp_flit[RS_ORDERED]),
    .push_tag     (rsp_flit[RS_TAG_MSB:RS_TAG_LSB]),
    .pop          (pop),
    .head_vld     (head_vld),
    .head_ordered (head_ordered),
    .head_tag     (head_tag)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  sad_fifo #(
    .WIDTH (DATA_W),
    .DEPTH (RSP_IN_DEPTH)
  ) u_data_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rsp_vld),
    .push_data ({rsp_flit[RS_PAYLOAD_MSB:RS_PAYLOAD_LSB],
                 rsp_flit[RS_ID_MSB:RS_ID_LSB],
                 rsp_flit[RS_OPC_MSB:RS_OPC_LSB]}),
    .pop       (pop),
    .head_vld  (),
    .head_data ({head_payload, head_id, head_opc}),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign head_flit = {head_payload, 2'b00, head_id, head_tag, head_ordered, head_opc};

  sad_credit_return #(
    .DEPTH (RSP_IN_DEPTH)
  ) u_credit (
    .clk         (clk),
    .rst_n       (rst_n),
    .entry_freed (pop),
    .credit      (rsp_crd)
  );

endmodule
