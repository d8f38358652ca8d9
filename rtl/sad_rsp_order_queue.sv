// ==========================================================================
// sad_rsp_order_queue.sv
// Ordered bit and tag queue, head in flops
// ==========================================================================

module sad_rsp_order_queue
  import sad_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic             push_ordered,
  input  logic [TAG_W-1:0] push_tag,
  input  logic             pop,

  output logic             head_vld,
  output logic             head_ordered,
  output logic [TAG_W-1:0] head_tag
);

  localparam int ORDER_W = 1 + TAG_W;

  logic               behind_vld;
  logic [ORDER_W-1:0] behind_head;
  logic               head_free;
  logic               load_behind;
  logic               load_push;

  // The head register is refilled from the queue behind it, or straight
  // from the link when nothing waits there
  assign head_free   = !head_vld || pop;
  assign load_behind = head_free && behind_vld;
  assign load_push   = head_free && !behind_vld && push;

  /* verilator lint_off PINCONNECTEMPTY */
  sad_fifo #(
    .WIDTH (ORDER_W),
    .DEPTH (DEPTH - 1)
  ) u_behind (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push && !load_push),
    .push_data ({push_ordered, push_tag}),
    .pop       (load_behind),
    .head_vld  (behind_vld),
    .head_data (behind_head),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_vld <= 1'b0;
    end else if (load_behind || load_push) begin
      head_vld <= 1'b1;
    end else if (pop) begin
      head_vld <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_behind) begin
      {head_ordered, head_tag} <= behind_head;
    end else if (load_push) begin
      {head_ordered, head_tag} <= {push_ordered, push_tag};
    end
  end

endmodule
